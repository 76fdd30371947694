# A spare inverter of cluster spare_c109 on release 1.6's top grown to
# sg13g2_inv_2. This changes the base layers, so the frozen check must fail.
# (spare_c060_inv_1, the first choice, left its new input pin with no access
# point in release 1.6's layout.)
resize spare_c109_inv_0 sg13g2_inv_2
