# ============================================================================
# clock_rc.tcl  --  clock wire estimate of the top
# ============================================================================

# Sourced after the kit's rc.tcl by the stages that hold a clock tree.
# That file, written by the setup, ends with set_wire_rc -clock at M5's
# resistance and a fitted capacitance (0.0193 kohm/um, 0.12 fF/um) after
# the platform's own line (0.0514 kohm/um, 0.1445 fF/um), and the slice
# keeps those values. The top takes twice the resistance and 1.13 times the
# capacitance, as below.
#
# On the routed top of run R11 the 1,071 clock nets held 58.6 mm of wire,
# half of it on M2 and M3 near the sinks, where the estimate assumes M5.
# Their extracted wire capacitance was 10,503 fF against 9,284 fF estimated
# (13% more), and their summed resistance 1.73 times the estimate's. With
# the capacitance raised 13% and the resistance doubled, the estimate's
# mean clock arrival on the same database came within 3% of extraction on
# clk_axi and clk_ring (343 and 403 ps against 352 and 423 ps at SS), where
# the slice's values read 284 and 385 ps. The tree builder sizes its wire
# segments and the block clock feed its pads by this estimate.
if {$level eq "dmu_top"} {
  set_wire_rc -clock -resistance 3.86E-02 -capacitance 1.36E-01
}
