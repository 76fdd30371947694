# A spare inverter of cluster spare_c034 grown to sg13g2_inv_2 over the fill
# beside it. This changes the base layers, so the frozen check must fail.
resize spare_c034_inv_0 sg13g2_inv_2
