{
  "top": "tridacna_dsk",
  "files": [
    "build/eco2/src/rtl/tridacna_pkg.sv",
    "build/eco2/src/rtl/booth_lane.sv",
    "build/eco2/src/rtl/bracket_search.sv",
    "build/eco2/src/rtl/carry_save_tree.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/cloud_egress.sv",
    "build/eco2/src/rtl/point_buffer.sv",
    "build/eco2/src/rtl/point_ingress.sv",
    "build/eco2/src/rtl/pose_ring.sv",
    "build/eco2/src/rtl/register_ring.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/rotation_array.sv",
    "build/eco2/src/rtl/sram_1p_256x48.sv",
    "build/eco2/src/rtl/sram_1p_256x64.sv",
    "build/eco2/src/rtl/sram_2p_256x32.sv",
    "build/eco2/src/rtl/strapdown_integrator.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/transform_generator.sv",
    "build/eco2/src/rtl/tridacna_dsk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tridacna_tb",
    "files": [
      "build/eco2/src/tb/tridacna_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=backpressure",
      "+test=ring",
      "+test=imu_idle",
      "+test=rate",
      "+test=search",
      "+test=interval",
      "+test=reset_ring_apply",
      "+test=reset_ring_snapshot",
      "+test=reset_core_apply",
      "+test=reset_core_snapshot"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tridacna_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
