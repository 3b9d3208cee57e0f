{
  "top": "dpin_pair",
  "files": [
    "rtl/dpin_pkg.sv",
    "rtl/assertion_arm.sv",
    "rtl/axi_slave.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/crossbar_slice.sv",
    "rtl/dpin_adapter.sv",
    "rtl/dpin_pair.sv",
    "rtl/lane_frontend.sv",
    "rtl/packet_buffer.sv",
    "rtl/packetizer.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_fifo.sv",
    "rtl/slot_crossbar.sv",
    "rtl/slot_mapper.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/stream_accumulator.sv",
    "rtl/stream_buffer.sv",
    "rtl/stream_control.sv",
    "rtl/sync_2ff.sv",
    "rtl/transport_port.sv",
    "rtl/transport_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "a0_rx_clk",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "a1_rx_clk",
      "period_ns": 3.3,
      "target_ns": 3.3
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "a0_cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "a1_cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "a0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "a1_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_dpin_pair",
    "files": [
      "model/dpin_model_pkg.sv",
      "tb/tb_dpin_pkg.sv",
      "tb/tb_adapter_agent.sv",
      "tb/tb_dpin_pair.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=reset_rx",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=streams",
      "+test=swap",
      "+test=errors",
      "+test=ready_toggle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpin_model_pkg.sv",
  "macros": [
    "dpin_adapter",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpin_adapter/config.mk",
    "sdc": [
      "constraints/dpin_pair.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VESA DisplayPort Standard, version 2.1",
      "Universal Serial Bus 4 (USB4) Specification"
    ]
  }
}
