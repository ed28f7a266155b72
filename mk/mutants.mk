# ============================================================================
# mutants.mk  --  proofs of the mutants that no test can kill
# ============================================================================

# Each proof file holds the drawn mutant's task, which must pass, and tasks
# on bad inputs, which must fail. Mutant 1 of the top also needs the timing
# generator's request runs, which its proof assumes. The slice's draw is
# numbered apart from the top's. Slice mutants 91 and 107 are proved equal
# only where pix_out_valid is high, so the command still counts them. Top
# mutant 10 is proved equal at the grid fill only outside one case, a frame
# start beat taken with fill_slot at 1 in the cycle of frame_end. That the
# top never delivers this case is not proved, so it stays a survivor.
MUTANT_OUT  ?= $(BUILD_ROOT)/mutants
MUTANT_JOBS ?= 3

MUTANT_PROOFS_1  := dmu_line_error dmu_timing_gen
MUTANT_PROOFS_24 := dmu_slice_regs
MUTANT_PROOFS_27 := dmu_dither
MUTANT_PROOFS_10 := dmu_grid_fill_frame
MUTANT_CHECKS    := check-mutant-1 check-mutant-10 check-mutant-24 check-mutant-27

SLICE_MUTANT_PROOFS_24  := dmu_plane_select
SLICE_MUTANT_PROOFS_30  := dmu_grid_fill
SLICE_MUTANT_PROOFS_91  := dmu_bayer_row
SLICE_MUTANT_PROOFS_107 := dmu_bayer_column
SLICE_MUTANT_CHECKS     := check-slice-mutant-24 check-slice-mutant-30 \
                           check-slice-mutant-91 check-slice-mutant-107

.PHONY: check-mutants check-mutants-slice $(MUTANT_CHECKS) $(SLICE_MUTANT_CHECKS)

define run_proofs
	mkdir -p $(MUTANT_OUT)
	for proof in $(1); do \
	  if ! sby -f -j $(MUTANT_JOBS) --prefix $(MUTANT_OUT)/$$proof tests/mutants/$$proof.sby \
	       > $(MUTANT_OUT)/$$proof.log 2>&1; then \
	    tail -n 20 $(MUTANT_OUT)/$$proof.log; \
	    exit 1; \
	  fi; \
	  grep -h " DONE " $(MUTANT_OUT)/$$proof.log; \
	done
endef

check-mutants: $(MUTANT_CHECKS)

check-mutants-slice: $(SLICE_MUTANT_CHECKS)

$(MUTANT_CHECKS): check-mutant-%:
	$(call run_proofs,$(MUTANT_PROOFS_$*))

$(SLICE_MUTANT_CHECKS): check-slice-mutant-%:
	$(call run_proofs,$(SLICE_MUTANT_PROOFS_$*))
