.. ==========================================================================
.. R47_clean_rebuild.rst  --  make signoff from an empty build, in part
.. ==========================================================================

R47 Clean rebuild at 29191dd
============================

Run R47 is one `make signoff` (THREADS=8, SIGNOFF_THREADS=8,
SLICE_SIGNOFF_THREADS=6, the Makefile's defaults) started from an empty
build folder on a new machine, in a clean clone of commit 29191dd, whose
flow holds the slew stage and the hold round that R46 ran by hand on R45's
build. It was started at 20:54 and stopped at 01:48 of the next day with
the top in the detailed routing of ECO round 1, so it does not settle
whether the committed flow gives R46's top in one piece. Beside it ran the
CI script twice (38 and 44 min, 9 passed each) and the proofs of mutant 10
below, so its stage times are longer than R45's.

Slice
-----

The slice was rebuilt from synthesis. Its stage figures, in ps at SS for
setup and at FF for hold, are given below. R45's record holds no stage
figures of the slice to set beside them.

================================  =======
Stage                             R47
================================  =======
Tree stage, setup                 +26.5
Route stage, global route         +24.4
Route stage, routed, extracted    +20.6
Swap, cells swapped               0
Final setup                       +24.7
Final hold                        +10.2
================================  =======

Sign-off inside the make gave SIGNOFF PASS, and its record check found
every figure equal to R45's rows in runs/signoff.csv:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=17.48 period_ns=1.1574 setup_slack_ns=0.024693 hold_slack_ns=0.011593 ...
   SIGNOFF PASS dmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice's own checks gave 7 passed and 1 failed, the RC fit on the
pending list (67 paths over 5.0%, as in R45). The hand-off views were
written, and the written constraints timed the level as its own do in
both modes at the three corners (func: 24.7, 148.5 and 204.5 ps).

Top
---

The top's flow repeated R45's figures as far as it went. Its stage figures
against R45's:

================================  =======  =======
Stage                             R45      R47
================================  =======  =======
Tree stage, setup                 -18.2    -18.2
Tree stage, hold FF               n/r      +4.2
Route stage, global route         -3.5     -3.5
Route stage, routed, extracted    -7.8     -7.8
Route stage, hold FF              n/r      -7.3
Route stage, wire length (um)     n/r      482,014
ECO 1, cells added or resized     n/r      281
ECO 1, nets routed again          n/r      4,568
================================  =======  =======

(n/r: not recorded in R45's record.) The route stage took 5,876 s against
R45's 2,476 s, with proof jobs of mutant 10 beside it.

Mutant 10 of the top
--------------------

The top's draw mutates bit 0 of dmu_grid_fill's cur_slot in slice 4 only
(mutants.csv of the CI run's top bench), so the mutant differs from the
original only when frame_end, a frame start beat at the fill's pin
register and fill_slot at 1 meet in one cycle. `make check-mutant-10`
proves the fill equal at every output outside that case (abc pdr, 36 s),
and its bad input, with the case left open, fails at step 6:

.. code-block:: text

   [build/mutants/dmu_grid_fill_frame_bad] DONE (FAIL, rc=0)
   [build/mutants/dmu_grid_fill_frame_proof] DONE (PASS, rc=0)

A proof that the top never delivers the case was set up on dmu_top with
the AXI master, FIFO, distributor, timing generator and the slices' grid
fill, clocks as free inputs, and the ring head and the rest of each slice
as stand-ins. abc pdr ran about two hours on it and on a stronger form
(no frame start beat at frame_end at all) and stopped at its time-outs
undecided (51 and 23 frames), and its bad input, the timing rules on a
taken set left out, did not fail in that time either. The set-up is not
committed, and 10 stays a survivor.

The attempt found that the argument of R45 was incomplete. The toggle
that suppresses an earlier fetch's frame start at the links has one bit,
so it matches again two fetches later. The case stays out of reach because
the earlier fetch's words precede every word of the new one and leave the
FIFO and the spine within a frame, while the slices wait for a frame start
and take them. This is reasoning and a scratch simulation, not a proof.

What was not run
----------------

- The top's later stages, its sign-off, own checks and hand-off: the run
  was stopped at 01:48, in ECO round 1's detailed routing, to keep within
  the time available.
- The proof of the top's side of mutant 10 did not decide.
