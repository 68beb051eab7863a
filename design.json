{
 "top": "link_slice",
 "files": [
  "rtl/link_pkg.sv",
  "rtl/common/sync_bits.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/clock_mux.sv",
  "rtl/common/buffer_ram.sv",
  "rtl/port/decoder_8b10b.sv",
  "rtl/port/lane_receiver.sv",
  "rtl/port/elastic_buffer.sv",
  "rtl/port/deskew.sv",
  "rtl/port/crc32_word.sv",
  "rtl/port/receive_link.sv",
  "rtl/port/port_registers.sv",
  "rtl/port/link_training.sv",
  "rtl/port/transmit_link.sv",
  "rtl/port/encoder_8b10b.sv",
  "rtl/port/lane_transmitter.sv",
  "rtl/port/link_port.sv",
  "rtl/slice/receive_buffer.sv",
  "rtl/slice/send_buffer.sv",
  "rtl/slice/up_merge.sv",
  "rtl/slice/up_arbiter.sv",
  "rtl/slice/down_split.sv",
  "rtl/slice/down_credit.sv",
  "rtl/slice/link_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "port0_lclk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "port1_lclk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "port2_lclk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "port3_lclk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "hclk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "port0_phy_rx_clk_0",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port0_phy_rx_clk_1",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port0_phy_rx_clk_2",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port0_phy_rx_clk_3",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port0_phy_rx_clk_4",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port0_phy_rx_clk_5",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port0_phy_rx_clk_6",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port0_phy_rx_clk_7",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port1_phy_rx_clk_0",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port1_phy_rx_clk_1",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port1_phy_rx_clk_2",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port1_phy_rx_clk_3",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port1_phy_rx_clk_4",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port1_phy_rx_clk_5",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port1_phy_rx_clk_6",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port1_phy_rx_clk_7",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port2_phy_rx_clk_0",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port2_phy_rx_clk_1",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port2_phy_rx_clk_2",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port2_phy_rx_clk_3",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port2_phy_rx_clk_4",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port2_phy_rx_clk_5",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port2_phy_rx_clk_6",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port2_phy_rx_clk_7",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port3_phy_rx_clk_0",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port3_phy_rx_clk_1",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port3_phy_rx_clk_2",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port3_phy_rx_clk_3",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port3_phy_rx_clk_4",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port3_phy_rx_clk_5",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port3_phy_rx_clk_6",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "port3_phy_rx_clk_7",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "host_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "port0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "port1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "port2_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "port3_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "link_slice_tb",
  "files": [
   "tb/models/fakeregfile_128x64.sv",
   "tb/line_code.sv",
   "tb/link_reference.sv",
   "tb/bench_control.sv",
   "tb/far_end_port.sv",
   "tb/host_adapter.sv",
   "tb/link_slice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1fs",
  "plusargs": [
   "+test=workload",
   "+test=host_rate",
   "+test=errors",
   "+test=port_reset",
   "+test=host_reset",
   "+test=registers",
   "+test=skew_extremes",
   "+test=credit_loop",
   "+test=reset_sweep",
   "+test=scan_clock",
   "+test=framing",
   "+test=clock_gap"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/link_reference.sv",
 "macros": [
  "fakeregfile_128x64",
  "link_port"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/link_slice/config.mk",
  "sdc": [
   "constraints/link_slice.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
