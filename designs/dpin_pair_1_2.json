{
  "top": "dpin_pair",
  "files": [
    "build/release_1_2/src/rtl/dpin_pkg.sv",
    "build/release_1_2/src/rtl/assertion_arm.sv",
    "build/release_1_2/src/rtl/axi_slave.sv",
    "build/release_1_2/src/rtl/clock_divider.sv",
    "build/release_1_2/src/rtl/clock_gate.sv",
    "build/release_1_2/src/rtl/clock_mux.sv",
    "build/release_1_2/src/rtl/clock_reset.sv",
    "build/release_1_2/src/rtl/crossbar_slice.sv",
    "build/release_1_2/src/rtl/dpin_adapter.sv",
    "build/release_1_2/src/rtl/dpin_pair.sv",
    "build/release_1_2/src/rtl/lane_frontend.sv",
    "build/release_1_2/src/rtl/packet_buffer.sv",
    "build/release_1_2/src/rtl/packetizer.sv",
    "build/release_1_2/src/rtl/register_file.sv",
    "build/release_1_2/src/rtl/reset_sync.sv",
    "build/release_1_2/src/rtl/rx_fifo.sv",
    "build/release_1_2/src/rtl/slot_crossbar.sv",
    "build/release_1_2/src/rtl/slot_mapper.sv",
    "build/release_1_2/src/rtl/sram_128x64.sv",
    "build/release_1_2/src/rtl/sram_64x64.sv",
    "build/release_1_2/src/rtl/stream_accumulator.sv",
    "build/release_1_2/src/rtl/stream_buffer.sv",
    "build/release_1_2/src/rtl/stream_control.sv",
    "build/release_1_2/src/rtl/sync_2ff.sv",
    "build/release_1_2/src/rtl/transport_port.sv",
    "build/release_1_2/src/rtl/transport_slice.sv"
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
      "build/release_1_2/src/model/dpin_model_pkg.sv",
      "build/release_1_2/src/tb/tb_dpin_pkg.sv",
      "build/release_1_2/src/tb/tb_adapter_agent.sv",
      "build/release_1_2/src/tb/tb_dpin_pair.sv"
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
      "+test=packet_count",
      "+test=release_1_2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/release_1_2/src/model/dpin_model_pkg.sv",
  "macros": [
    "dpin_adapter",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpin_adapter/config.mk",
    "sdc": [
      "constraints/dpin_pair_1_1.sdc"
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
