{
  "top": "cfm_port",
  "files": [
    "build/rel12/src/rtl/cfm_sync.v",
    "build/rel12/src/rtl/cfm_reset_sync.v",
    "build/rel12/src/rtl/cfm_clock_gate.v",
    "build/rel12/src/rtl/cfm_elastic.v",
    "build/rel12/src/rtl/cfm_deskew.v",
    "build/rel12/src/rtl/cfm_decode.v",
    "build/rel12/src/rtl/cfm_seq_check.v",
    "build/rel12/src/rtl/cfm_vc_track.v",
    "build/rel12/src/rtl/cfm_replay.v",
    "build/rel12/src/rtl/cfm_record.v",
    "build/rel12/src/rtl/cfm_port_regs.v",
    "build/rel12/src/rtl/cfm_port.v"
  ],
  "inc": [
    "build/rel12/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/rel12/src/rtl/cfm_sram_256x64.v",
      "build/rel12/src/rtl/cfm_rec_rx.v",
      "build/rel12/src/rtl/cfm_timeline.v",
      "build/rel12/src/rtl/cfm_detect.v",
      "build/rel12/src/rtl/cfm_event_queue.v",
      "build/rel12/src/rtl/cfm_stall_out.v",
      "build/rel12/src/rtl/cfm_regs.v",
      "build/rel12/src/rtl/cfm_top.v",
      "build/rel12/src/model/cfm_ref.sv",
      "build/rel12/src/tb/cfm_tb.sv"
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
  "model": "build/rel12/src/model/cfm_ref.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cfm_port.func.sdc"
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
