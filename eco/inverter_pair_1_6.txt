# Qualification of the metal-only ECO on release 1.6's top: a pair of spare
# inverters of cluster spare_c051 into the net from
# u_csr.g_counter[3].u_overrun.count[2], a register of the register port's
# core side (clk_core), to the count's next-state logic, whose wires lie on
# Metal3 and below. The scan link to count[3] stays on the register's output.

# spare inputs off their tie net
disconnect spare_c051_inv_0 A
disconnect spare_c051_inv_1 A

# the count bit's logic loads behind the pair
create_net eco_count_inverted
create_net eco_count_restored
disconnect _32333_ A_N
disconnect _31143_ A2
disconnect _28714_ C
connect spare_c051_inv_0 A u_csr.g_counter[3].u_overrun.count[2]
connect spare_c051_inv_0 Y eco_count_inverted
connect spare_c051_inv_1 A eco_count_inverted
connect spare_c051_inv_1 Y eco_count_restored
connect _32333_ A_N eco_count_restored
connect _31143_ A2 eco_count_restored
connect _28714_ C eco_count_restored
