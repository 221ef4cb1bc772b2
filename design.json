{
  "top": "doradito",
  "files": [
    "rtl/dllc_ahb_regs.sv",
    "rtl/dllc_async_fifo.sv",
    "rtl/dllc_bank_sched.sv",
    "rtl/dllc_clock_gate.sv",
    "rtl/dllc_clock_mux.sv",
    "rtl/dllc_dfi_path.sv",
    "rtl/dllc_ecc_correct.sv",
    "rtl/dllc_ecc_encode.sv",
    "rtl/dllc_mesh_in_fifo.sv",
    "rtl/dllc_mesh_out_link.sv",
    "rtl/dllc_mesh_port.sv",
    "rtl/dllc_miss_track.sv",
    "rtl/dllc_occ.sv",
    "rtl/dllc_reset_sync.sv",
    "rtl/dllc_rf_128x64.sv",
    "rtl/dllc_rf_64x64.sv",
    "rtl/dllc_sched_timer.sv",
    "rtl/dllc_secded32_correct.sv",
    "rtl/dllc_secded32_encode.sv",
    "rtl/dllc_secded32_syndrome.sv",
    "rtl/dllc_sram_256x128.sv",
    "rtl/dllc_sync.sv",
    "rtl/dllc_tag_pending.sv",
    "rtl/dllc_tag_pipe.sv",
    "rtl/dllc_tag_replay.sv",
    "rtl/doradito.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "uclk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "uclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "doradito_tb",
    "files": [
      "model/ref/doradito_ref_pkg.sv",
      "tb/doradito_tb_pkg.sv",
      "tb/doradito_mesh.sv",
      "tb/doradito_dram.sv",
      "tb/doradito_ahb.sv",
      "tb/doradito_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=evict",
      "+test=collisions",
      "+test=errors",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=dram_timing",
      "+test=ahb",
      "+test=saturate",
      "+test=occ",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ref/doradito_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "dram_lines_per_kcycle",
    "claimed": 500
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
