{
  "top": "positano_avg",
  "files": [
    "rtl/bin_writer.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_controller.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/corr_table.sv",
    "rtl/enc_interp.sv",
    "rtl/event_out.sv",
    "rtl/latency_check.sv",
    "rtl/multiplier.sv",
    "rtl/positano_avg.sv",
    "rtl/power_ctrl.sv",
    "rtl/prefetch.sv",
    "rtl/resampler.sv",
    "rtl/reset_sync.sv",
    "rtl/rev_buffer.sv",
    "rtl/sat_counter.sv",
    "rtl/smp_capture.sv",
    "rtl/smp_fifo.sv",
    "rtl/sram_512x32.sv",
    "rtl/sticky_flag.sv",
    "rtl/sync_cell.sv",
    "rtl/threshold.sv",
    "rtl/weighting.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.4117,
      "target_ns": 9.4117
    },
    {
      "port": "clk_smp",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 18.8234,
      "target_ns": 18.8234
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "positano_avg_tb",
    "files": [
      "model/positano_avg_model.sv",
      "tb/dram_port_model.sv",
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/positano_avg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_smp +seed=3",
      "+test=reset_cfg +seed=4",
      "+test=dram_write +seed=5",
      "+test=dram_read +seed=6",
      "+test=grid +seed=7",
      "+test=events +seed=8",
      "+test=registers +seed=9",
      "+test=clocks +seed=10",
      "+test=idle +seed=11",
      "+test=mixed +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/positano_avg_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
