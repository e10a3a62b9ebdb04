{
  "top": "ra_lane",
  "files": [
    "rtl/ra_pkg.sv",
    "rtl/ra_clock_gate.sv",
    "rtl/ra_lane.sv",
    "rtl/ra_lane_kill.sv",
    "rtl/ra_lane_pipe.sv",
    "rtl/ra_lane_queue.sv",
    "rtl/ra_lane_sweep.sv",
    "rtl/ra_mbist.sv",
    "rtl/ra_merge.sv",
    "rtl/ra_reset_sync.sv",
    "rtl/ra_result_format.sv",
    "rtl/ra_sram_2p.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lewes_ra_tb",
    "files": [
      "rtl/lewes_ra.sv",
      "rtl/ra_beat_decode.sv",
      "rtl/ra_distributor.sv",
      "rtl/ra_distributor_queue.sv",
      "rtl/ra_fail_buffer.sv",
      "rtl/ra_ingress.sv",
      "rtl/ra_kill_map.sv",
      "rtl/ra_link_queue.sv",
      "rtl/ra_mbist_control.sv",
      "rtl/ra_result_fifo.sv",
      "rtl/ra_results.sv",
      "rtl/ra_sync.sv",
      "rtl/ra_sync_set.sv",
      "rtl/ra_tap.sv",
      "tb/ra_model_pkg.sv",
      "tb/lewes_ra_tb_pkg.sv",
      "tb/lewes_ra_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=latency",
      "+test=forwarding",
      "+test=rules",
      "+test=config",
      "+test=buffer",
      "+test=resets",
      "+test=mbist",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ra_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ra_lane/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
