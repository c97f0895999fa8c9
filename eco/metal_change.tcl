# ============================================================================
# metal_change.tcl
# Gate-level change of the metal revision, in the spare cell types alone
# ============================================================================
# Written by hand against release 1.0's routed netlist, whose net and
# instance names it uses; sign-off's equivalence check proves the result
# equal to the synthesized patched RTL (eco/metal.patch).
#
# Each gate: name, spare type (inv, nand2, nor2, mux2), its inputs as
# pin/net pairs and its output net. A mux2 input that is not named stays on
# its group's tie-low net, so a mux2 with A0 left there is an AND of S and A1.
# New nets start with eco_. Each reconnection moves one existing pin to a
# net of the change.

set ring_core u_register_ring/u_core_domain
set ring_node u_register_ring/u_ring_domain

# ----------------------------------------------------------------------------
# IDENT 0x7D03: response bit 0 is also set when the node answers at address
# 0x00. ring_out_data[0] takes the NAND4 _359_ of four active-low terms; its
# term _038_ is gated with the answer at 0x00 (_006_ is the node's answer
# enable, _057_ the existing decode of address 0x00), which adds the new
# term. _038_ is chosen because its wiring lies on Metal1 to Metal3. The
# answer enable is taken ahead of its buffer net4010, which already drives
# the library's limit of eight loads.
# ----------------------------------------------------------------------------
set metal_gates {}
lappend metal_gates [list ident_select nand2 [list A $ring_node/_006_ B $ring_node/_057_] eco_ident_select_n]
lappend metal_gates [list ident_term   mux2  [list S eco_ident_select_n A1 $ring_node/_038_] eco_ident_term]

set metal_reconnect {}
lappend metal_reconnect [list $ring_node/_359_ C eco_ident_term]

# ----------------------------------------------------------------------------
# FAILED_FRAMES held at 0xFFFF: the increment of failed_count takes the
# failing-frame pulse only while the count is below 0xFFFF or a CLEAR is in
# the cycle. net13374 is the pulse at the counter, which feeds the bit-0 XNOR
# (_0823_) and the carry AND (_0824_) alone; _0154_ is the inverted CLEAR of
# the cycle. In a CLEAR cycle the gated pulse equals the pulse, so the load
# of the clear branch is untouched.
# ----------------------------------------------------------------------------
proc count_bit {bit} { return "$::ring_core/failed_count\[$bit\]" }

# Level 1: pairs of count bits, by place
foreach {index a b} {0 0 1  1 2 3  2 4 5  3 6 7} {
  lappend metal_gates [list sat_nand_$index nand2 [list A [count_bit $a] B [count_bit $b]] eco_sat_n1_$index]
}
foreach {index a b} {0 8 13  1 9 10  2 11 12  3 14 15} {
  lappend metal_gates [list sat_and_$index mux2 [list S [count_bit $a] A1 [count_bit $b]] eco_sat_p1_$index]
}
# Level 2: four ANDs of four bits
lappend metal_gates [list sat_nor_0  nor2 {A eco_sat_n1_0 B eco_sat_n1_1} eco_sat_q_0]
lappend metal_gates [list sat_nor_1  nor2 {A eco_sat_n1_2 B eco_sat_n1_3} eco_sat_q_1]
lappend metal_gates [list sat_and_4  mux2 {S eco_sat_p1_0 A1 eco_sat_p1_1} eco_sat_q_2]
lappend metal_gates [list sat_and_5  mux2 {S eco_sat_p1_2 A1 eco_sat_p1_3} eco_sat_q_3]
# Level 3 and 4: the count is 0xFFFF
lappend metal_gates [list sat_nand_4 nand2 {A eco_sat_q_0 B eco_sat_q_1} eco_sat_r_0]
lappend metal_gates [list sat_nand_5 nand2 {A eco_sat_q_2 B eco_sat_q_3} eco_sat_r_1]
lappend metal_gates [list sat_nor_2  nor2 {A eco_sat_r_0 B eco_sat_r_1} eco_saturated]
# Increment allowed unless saturated outside a CLEAR cycle
lappend metal_gates [list sat_allow  nand2 [list A eco_saturated B $ring_core/_0154_] eco_count_allow]
lappend metal_gates [list sat_gate   mux2  [list S eco_count_allow A1 net13374] eco_failed_pulse]

lappend metal_reconnect [list $ring_core/_0823_ A eco_failed_pulse]
lappend metal_reconnect [list $ring_core/_0824_ B eco_failed_pulse]
