# Release 1.3 settings: release 1.2's design and abstract closed with clk at 0.833 ns (the 1.2 GHz grade)

# Release 1.2's settings stand unless set again below: its outline, pins, macro places, grid, tie sharing and clock
# tree. The floorplan checks read release 1.2's entry of the fixed-outline table, since the abstract is the same.
source rel12/settings.tcl

# Clock
# The func SDC takes clk's period from clk_period_ps, and synthesis maps to it.
set clk_period_ps 833
set abc_delay_target 833

# Timing
# Flat mapping of release 1.2 left arithmetic endpoints at +23 to +36 ps at placement at 1.0 GHz; the grade works to
# the specification's floors: +10 ps after power recovery, and the repairs after the tree and at global route to it.
set cts_setup_margin 10
set route_setup_margin 10
set recover_setup_floor 10

# The report inputs and precoder_ready take no flow hold margin, and the hold repairs leave their trunks alone, so
# that no delay lands on the port side of their setup paths (specification, release 1.3, port budgets).
set hold_free_ports {report_valid report_first report_last precoder_ready}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend hold_free_ports "report_data\[$bit\]"
}

# SLVT share: the stages that can add SLVT fail above 30% of the placed cells, which leaves 2 points of the
# specification's 32% for the ECO stage.
set slvt_stage_limit_pct 30
set slvt_eco_limit_pct 32

# Clock gates
# A gate that is still late at ICGx3 may step to ICGx4. In the first trial the gated groups ended from -5.9 to
# +36.4 ps around the ungated registers after the tree (release 1.2: +20.6 ps), and the worst path at global route
# ran from a late lane term group (431 ps) to an early reduction-tree register (339 ps). Moving late gates one tree
# buffer up instead was tried in the second trial and widened the range to +55.6 ps, with a clk skew of 92.6 ps at
# SS on the placement estimate against release 1.2's 57.8 ps (run record Release 1.3, section Trial).
set gate_balance_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}

# SLVT at the repairs
# The first repair pass keeps every flavour but makes no Vt swap; the second swaps to SLVT where setup still misses.
# With SLVT barred in the first pass, as the other levels run, the resizer left SLVT out of the second pass as well:
# on the first trial's tree database the two passes ended at 0.0 ps with no SLVT cell, this order at +10.0 ps with
# 21 cells swapped (run record Release 1.3, section Trial).
set slvt_repair_by_swap 1

# ECO stage
# A pin that the hold repair leaves short gets two buffers ahead of it. In the third full run one buffer took
# report_first and report_last to the word registers from +0.7 to +10.0 ps in func but only from -14.0 to -2.3 ps in
# shift at FF, and the second round, which then repaired shift, left two M2 shorts at its new hold buffers beside the
# west pins that routing them again did not clear.
set eco_mend_depth 2

# Pins
# Release 1.2's abstract keeps its pin positions: every signal pin is placed where release 1.2's LEF has it
# (rel13/abstract_rel12.txt). The first full run left the pins to the pin placer, which moved them with the new
# netlist, and the abstract check failed on every APB, scan, report and precoder pin.
set fixed_pins_file rel13/abstract_rel12.txt
