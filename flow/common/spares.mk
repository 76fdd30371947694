# spare cells, placed after global placement by flow/common/spares.tcl: a
# triangular grid at SPARE_PITCH whose phase leaves every flip-flop nearest a
# cluster, and a cluster of twice the mix on the register nearest the median
# of each group that SPARE_DENSE names
export SPARE_MIX = inv sg13g2_inv_1 2 nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 \
  aoi22 sg13g2_a22oi_1 1 oai21 sg13g2_o21ai_1 1 mux2 sg13g2_mux2_1 1 xor2 sg13g2_xor2_1 1 \
  buf sg13g2_buf_4 1 flop sg13g2_sdfrbpq_1 1
export SPARE_TIE = sg13g2_tielo
export SPARE_TIE_FANOUT = 7
export SPARE_REACH = 150
export SPARE_MARGIN = 3
export SPARE_DENSE_CLOCK = clk_core
export SPARE_DENSE_FACTOR = 2
