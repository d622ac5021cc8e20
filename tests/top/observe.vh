// Testbench taps of the gateway hierarchy
`define TB_PLAYOUT(l) dut.datapath.lanes[l].lane.order_playout
`define TB_TX_CLK dut.tx_clk
`define TB_TX_RESET dut.tx_rst
`define TB_CREDIT_RECORDS dut.datapath.credit.records
`define TB_PLL_A dut.Clocks.pll_a
`define TB_PLL_B dut.Clocks.pll_b
`define TB_PLL_C dut.Clocks.pll_c
