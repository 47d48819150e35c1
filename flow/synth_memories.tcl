# Register arrays before synthesis

# Map each array to one flop word per element. Left as memories, synthesis
# widens them into one word named after element 0 and folds read-address
# registers into the read port, and the flops then lose their RTL names.
memory_collect
memory_map
opt_clean

# Constant registers kept by name
# Bit 23 of the 12 x 12 Booth multipliers' sum row is 1 for every operand,
# since only the sign offset reaches it (make check-constant-registers proves
# it on the RTL). opt_dff would replace each of the five registers by that
# constant, and sign-off's rtl check could then pair neither it nor the
# product bit that reads it with the RTL. The bit is loaded from a tie cell
# instead, so the register stays, with its RTL name and the same next state.
set keep_top_bit {pcu_booth_mul$pcu.u_covar.g_multiplier*.u_mul/c:$driver$sum_row pcu_booth_mul$pcu.u_givens.u_mul_*/c:$driver$sum_row}
select -assert-count 5 {*}$keep_top_bit
select -assert-count 5 {*}$keep_top_bit {t:$dff} %i r:WIDTH=24 %i
techmap -map [file join [file dirname [info script]] keep_top_bit.v] {*}$keep_top_bit
