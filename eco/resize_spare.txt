# A spare inverter of cluster spare_c060 grown to sg13g2_inv_2 over the fill
# beside it. This changes the base layers, so the frozen check must fail.
# (spare_c034_inv_0, the first choice, left its new input pin with no access
# point in release 1.5's layout.)
resize spare_c060_inv_1 sg13g2_inv_2
