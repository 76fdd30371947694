# Qualification of the metal-only ECO: a pair of spare inverters of cluster
# spare_c053 into the net from u_csr.g_counter[3].u_overrun.count[1], a
# register of the register port's core side (clk_core), to the count's next
# state logic, whose wires lie on Metal3 and below.

# spare inputs off their tie net
disconnect spare_c053_inv_0 A
disconnect spare_c053_inv_1 A

# the count bit's loads behind the pair
create_net eco_count_inverted
create_net eco_count_restored
disconnect _31838_ B
disconnect rebuffer27313 A
connect spare_c053_inv_0 A u_csr.g_counter[3].u_overrun.count[1]
connect spare_c053_inv_0 Y eco_count_inverted
connect spare_c053_inv_1 A eco_count_inverted
connect spare_c053_inv_1 Y eco_count_restored
connect _31838_ B eco_count_restored
connect rebuffer27313 A eco_count_restored
