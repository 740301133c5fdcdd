{
  "top": "d2d_chan",
  "files": [
    "rtl/d2d_sync.v",
    "rtl/d2d_reset_sync.v",
    "rtl/d2d_clock_gate.v",
    "rtl/d2d_crc16.v",
    "rtl/d2d_prbs_gen.v",
    "rtl/d2d_prbs_chk.v",
    "rtl/d2d_lane_steer.v",
    "rtl/d2d_lane_restore.v",
    "rtl/d2d_bond_mon.v",
    "rtl/d2d_replay_buf.v",
    "rtl/d2d_retry.v",
    "rtl/d2d_tx_build.v",
    "rtl/d2d_rx_check.v",
    "rtl/d2d_link_ctrl.v",
    "rtl/d2d_ring_seg.v",
    "rtl/d2d_chan.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_link", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "clk_ring", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "d2d_chan_tb",
    "files": [
      "tb/d2d_tb_pkg.sv",
      "tb/d2d_peer.sv",
      "tb/d2d_chan_env.sv",
      "tb/d2d_vector_check.sv",
      "tb/d2d_chan_tb.sv"
    ],
    "inc": ["tb"],
    "data": [
      "tests/cases/crc16_vectors.hex",
      "tests/cases/steer_vectors.hex",
      "tests/cases/prbs7_seeds.hex",
      "tests/cases/charge_vectors.hex"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs+limits",
      "+test=errors+retrain_edge",
      "+test=replay+nak_slot+prbs_alias",
      "+test=stalls+abandon_edge",
      "+test=hardfail",
      "+test=repair+answer_slot",
      "+test=link_stop+reset +verilator+rand+reset+1",
      "+test=reset_sweep",
      "+test=peer_reset",
      "+test=spare",
      "+test=ackskip+restart_store+void_slots"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/d2d_ref.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/d2d_chan/config.mk", "sdc": ["constraints/d2d_chan.sdc"]},
  "goal": {"figure": "bench_goodput_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
