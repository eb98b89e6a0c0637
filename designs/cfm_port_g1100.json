{
  "top": "cfm_port",
  "files": [
    "rtl/cfm_sync.v",
    "rtl/cfm_reset_sync.v",
    "rtl/cfm_clock_gate.v",
    "rtl/cfm_elastic.v",
    "rtl/cfm_deskew.v",
    "rtl/cfm_decode.v",
    "rtl/cfm_seq_check.v",
    "rtl/cfm_vc_track.v",
    "rtl/cfm_replay.v",
    "rtl/cfm_record.v",
    "rtl/cfm_port_regs.v",
    "rtl/cfm_port.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rck_tx",
      "period_ns": 1.2797,
      "target_ns": 1.2797
    },
    {
      "port": "rck_rx",
      "period_ns": 1.2797,
      "target_ns": 1.2797
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfm_tb",
    "files": [
      "rtl/cfm_sram_256x64.v",
      "rtl/cfm_rec_rx.v",
      "rtl/cfm_timeline.v",
      "rtl/cfm_detect.v",
      "rtl/cfm_event_queue.v",
      "rtl/cfm_stall_out.v",
      "rtl/cfm_regs.v",
      "rtl/cfm_top.v",
      "model/cfm_ref.sv",
      "tb/cfm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=protocol +seed=1",
      "+test=rules +seed=10",
      "+test=ranges +seed=11",
      "+test=detect +seed=2",
      "+test=backpressure +seed=3",
      "+test=timeline +seed=4",
      "+test=skew +seed=5",
      "+test=workload +seed=6",
      "+test=reset_alone +seed=7",
      "+test=reset_phase +seed=8",
      "+test=reset_phase +seed=9"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/spec.rst",
  "model": "model/cfm_ref.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/g1100/cfm_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accepted_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
