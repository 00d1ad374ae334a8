{
  "top": "kva_part",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/part/acc.sv",
    "rtl/part/align_tree.sv",
    "rtl/part/bc_rx.sv",
    "rtl/part/kva_part.sv",
    "rtl/part/lane.sv",
    "rtl/part/output_buffer_ram.sv",
    "rtl/part/part_ctrl.sv",
    "rtl/part/pass_walker.sv",
    "rtl/part/po_tx.sv",
    "rtl/part/query_buffer_ram.sv",
    "rtl/part/rd_in.sv",
    "rtl/part/rd_seq.sv",
    "rtl/part/softmax.sv",
    "rtl/part/tile_buffer_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "kva_top_tb",
    "files": [
      "rtl/top/bc_station.sv",
      "rtl/top/bc_tx.sv",
      "rtl/top/kva_regs.sv",
      "rtl/top/kva_top.sv",
      "rtl/top/merge.sv",
      "rtl/top/part_station.sv",
      "rtl/top/rd_station.sv",
      "rtl/top/reg_port.sv",
      "rtl/top/register_bank.sv",
      "rtl/top/req_station.sv",
      "tb/kva_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_pc0",
    "plusargs": [
      "+test=workload",
      "+test=lengths +lat=random +seed=11",
      "+test=lengths +lat=bunched +seed=12",
      "+test=empty_low +seed=13",
      "+test=core_reset +seed=14",
      "+test=reg_reset +seed=15",
      "+test=both_resets +seed=16",
      "+test=back2back +seed=17",
      "+test=backpressure +seed=18",
      "+test=wrong_tag +seed=19",
      "+test=step_time",
      "+test=registers +seed=20"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kva_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kva_part/config.mk",
    "sdc": [
      "constraints/kva_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}