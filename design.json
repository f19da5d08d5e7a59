{
  "top": "trb",
  "files": [
    "rtl/trb_pkg.sv",
    "rtl/top/trb_top_pkg.sv",
    "rtl/common/trb_clock_gate.sv",
    "rtl/common/trb_fifo_drain.sv",
    "rtl/common/trb_fifo_handshake.sv",
    "rtl/common/trb_fifo_ram.sv",
    "rtl/common/trb_fifo_read.sv",
    "rtl/common/trb_fifo_write.sv",
    "rtl/common/trb_frame_fifo.sv",
    "rtl/common/trb_link_fifo.sv",
    "rtl/common/trb_ring_ram.sv",
    "rtl/common/trb_stage_ram.sv",
    "rtl/common/trb_sync.sv",
    "rtl/channel/trb_channel.sv",
    "rtl/channel/trb_channel_registers.sv",
    "rtl/channel/trb_comparators.sv",
    "rtl/channel/trb_compressor.sv",
    "rtl/channel/trb_dictionary.sv",
    "rtl/channel/trb_probe_capture.sv",
    "rtl/channel/trb_readout_counters.sv",
    "rtl/channel/trb_ring_writer.sv",
    "rtl/channel/trb_window_reader.sv",
    "rtl/top/trb_decoder.sv",
    "rtl/top/trb_gate_control.sv",
    "rtl/top/trb_host_port.sv",
    "rtl/top/trb_merge.sv",
    "rtl/top/trb_packetizer.sv",
    "rtl/top/trb_registers.sv",
    "rtl/top/trb_reset_control.sv",
    "rtl/top/trb_staging.sv",
    "rtl/top/trb_trigger.sv",
    "rtl/trb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "probe0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "probe1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "probe2_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "probe3_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "host_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "probe0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "probe1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "probe2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "probe3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trb_tb",
    "files": [
      "tb/trb_tb_pkg.sv",
      "tb/trb_tb_probe.sv",
      "tb/trb_tb_monitor.sv",
      "tb/trb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=sequencer",
      "+test=window",
      "+test=compress",
      "+test=rearm",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_probe",
      "+test=reset_all",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "trb_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/trb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_compress_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
