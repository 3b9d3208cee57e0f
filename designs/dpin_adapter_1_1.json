{
  "top": "dpin_adapter",
  "files": [
    "build/eco/src/rtl/dpin_pkg.sv",
    "build/eco/src/rtl/assertion_arm.sv",
    "build/eco/src/rtl/axi_slave.sv",
    "build/eco/src/rtl/clock_divider.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_reset.sv",
    "build/eco/src/rtl/crossbar_slice.sv",
    "build/eco/src/rtl/dpin_adapter.sv",
    "build/eco/src/rtl/lane_frontend.sv",
    "build/eco/src/rtl/packet_buffer.sv",
    "build/eco/src/rtl/packetizer.sv",
    "build/eco/src/rtl/register_file.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/rx_fifo.sv",
    "build/eco/src/rtl/slot_crossbar.sv",
    "build/eco/src/rtl/slot_mapper.sv",
    "build/eco/src/rtl/sram_128x64.sv",
    "build/eco/src/rtl/sram_64x64.sv",
    "build/eco/src/rtl/stream_accumulator.sv",
    "build/eco/src/rtl/stream_buffer.sv",
    "build/eco/src/rtl/stream_control.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/transport_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "rx_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_dpin_pair",
    "instance": "dut.u_adapter0",
    "files": [
      "build/eco/src/rtl/dpin_pair.sv",
      "build/eco/src/rtl/transport_slice.sv",
      "build/eco/src/model/dpin_model_pkg.sv",
      "build/eco/src/tb/tb_dpin_pkg.sv",
      "build/eco/src/tb/tb_adapter_agent.sv",
      "build/eco/src/tb/tb_dpin_pair.sv"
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
      "+test=ready_toggle",
      "+test=packet_count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/dpin_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpin_adapter/config.mk",
    "sdc": [
      "constraints/dpin_adapter.sdc"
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
