# Qualification of the metal-only ECO: a pair of spare inverters of cluster
# spare_c053 into the net from u_csr.g_counter[3].u_overrun.count[2], a
# register of the register port's core side (clk_core), to the count's next
# state logic, whose wires lie on Metal3 and below. The scan link to
# count[3] stays on the register's output.

# spare inputs off their tie net
disconnect spare_c053_inv_0 A
disconnect spare_c053_inv_1 A

# the count bit's logic loads behind the pair
create_net eco_count_inverted
create_net eco_count_restored
disconnect _31838_ C
disconnect _31837_ B1
disconnect _30572_ A2
connect spare_c053_inv_0 A u_csr.g_counter[3].u_overrun.count[2]
connect spare_c053_inv_0 Y eco_count_inverted
connect spare_c053_inv_1 A eco_count_inverted
connect spare_c053_inv_1 Y eco_count_restored
connect _31838_ C eco_count_restored
connect _31837_ B1 eco_count_restored
connect _30572_ A2 eco_count_restored
