{
  "top": "fxdm_member_deep",
  "files": [
    "rtl/fxdm_pkg.sv",
    "rtl/fxdm_clock_gate.sv",
    "rtl/fxdm_sram_256x128.sv",
    "rtl/fxdm_member_overhead_crc.sv",
    "rtl/fxdm_member_overhead_lock.sv",
    "rtl/fxdm_member_overhead.sv",
    "build/deep/rtl/fxdm_member_packer.sv",
    "build/deep/rtl/fxdm_member_pointers.sv",
    "build/deep/rtl/fxdm_member_reader.sv",
    "build/deep/rtl/fxdm_member_deep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.96,
      "target_ns": 0.96
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fxdm_tb",
    "files": [
      "build/deep/rtl/fxdm_deep_pkg.sv",
      "rtl/fxdm_sync.sv",
      "rtl/fxdm_reset_sync.sv",
      "rtl/fxdm_sram_64x256.sv",
      "rtl/fxdm_demux_slice.sv",
      "rtl/fxdm_demux_group.sv",
      "rtl/fxdm_demux_access.sv",
      "rtl/fxdm_demux.sv",
      "rtl/fxdm_top_reset.sv",
      "rtl/fxdm_top_ahb_slave.sv",
      "build/deep/rtl/fxdm_top_revision.sv",
      "build/deep/rtl/fxdm_top_register_file.sv",
      "build/deep/rtl/fxdm_top_alarm_counters.sv",
      "build/deep/rtl/fxdm_top_alignment.sv",
      "build/deep/rtl/fxdm_top_calendar.sv",
      "build/deep/rtl/fxdm_top_capture.sv",
      "rtl/fxdm_top_group.sv",
      "build/deep/rtl/fxdm_top_deep.sv",
      "tb/fxdm_tb_pkg.sv",
      "tb/fxdm_tb_streams.sv",
      "tb/fxdm_tb_ahb.sv",
      "tb/fxdm_tb_scoreboard.sv",
      "tb/fxdm_tb_demux_unit.sv",
      "tb/fxdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_member0",
    "plusargs": [
      "+test=workload +revision=deep",
      "+test=errors +revision=deep",
      "+test=regs +revision=deep"
    ],
    "defines": [
      "FXDM_DEEP"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fxdm_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fxdm_member_deep/settings.tcl",
    "sdc": [
      "constraints/fxdm_member_deep_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_client_gblocks_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
