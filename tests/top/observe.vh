// Playout taps of the gateway hierarchy
`define TB_PLAYOUT(l) dut.datapath.lanes[l].lane.order_playout
`define TB_TX_CLK dut.tx_clk
