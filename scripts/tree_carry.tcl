# Proof that the reduction tree's centre carry has bits 2 to 0 at zero
#
# The tree registers only bits 21 to 3 of the centre's carry (rtl/cjt_reduction_tree.sv). This proves, for any
# register state and any input, that the carry-save trees give zero in bits 2 to 0 of the next carry, for the lane
# count in NUM_LANES. With PROVE_BITS=4 the same proof must fail, since bit 3 depends on the data.
#
#   env NUM_LANES=12 PROVE_BITS=3 yosys -q -c scripts/tree_carry.tcl

yosys -import

set lanes $::env(NUM_LANES)
set bits $::env(PROVE_BITS)
set high [expr {$bits - 1}]

read_slang --top cjt_reduction_tree -G NUM_LANES=$lanes --ignore-assertions \
  rtl/cjt_carry_save_tree.sv rtl/cjt_reduction_tree.sv
hierarchy -top cjt_reduction_tree
yosys proc
flatten
opt_clean
# Registers become free inputs, so the proof holds from any state.
expose -evert-dff
opt_clean
select -assert-count 1 w:carry_i_next
select -assert-count 1 w:carry_q_next
sat -prove carry_i_next\[$high:0\] "${bits}'d0" -prove carry_q_next\[$high:0\] "${bits}'d0" -verify
puts "tree carry: bits $high to 0 of the centre carry are zero at $lanes lanes"
