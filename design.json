{
  "top": "chalcocite_vge",
  "files": [
    "rtl/chalcocite_vge.v",
    "rtl/vge_binner.v",
    "rtl/vge_binner_clip.v",
    "rtl/vge_binner_multiplier.v",
    "rtl/vge_binner_walk.v",
    "rtl/vge_clock_gate.v",
    "rtl/vge_coverage.v",
    "rtl/vge_coverage_accumulate.v",
    "rtl/vge_coverage_crossing.v",
    "rtl/vge_coverage_fetch.v",
    "rtl/vge_coverage_output.v",
    "rtl/vge_coverage_product.v",
    "rtl/vge_coverage_row.v",
    "rtl/vge_divider.v",
    "rtl/vge_ingress.v",
    "rtl/vge_mbist.v",
    "rtl/vge_record_store.v",
    "rtl/vge_reset_sync.v",
    "rtl/vge_run_former.v",
    "rtl/vge_seg_fifo.v",
    "rtl/vge_set_pool.v",
    "rtl/vge_sorter.v",
    "rtl/vge_sorter_engine.v",
    "rtl/vge_sorter_queue.v",
    "rtl/vge_sram_rf_128x64.v",
    "rtl/vge_sram_sp_256x64.v",
    "rtl/vge_strip_fifo.v",
    "rtl/vge_strip_writer.v"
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
    "sync": false
  },
  "bench": {
    "top": "chalcocite_vge_tb",
    "files": [
      "tb/chalcocite_vge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist_busy",
      "+test=bist_fault +sram_fault_mem=13 +sram_fault_addr=201 +sram_fault_bit=45",
      "+test=bist_fault +sram_couple_mem=19 +sram_couple_aggressor=100 +sram_couple_victim=37 +sram_couple_bit=7",
      "+test=bist_full +ready=toggle +seed=4",
      "+test=sort +ready=toggle +seed=5",
      "+test=geometry +ready=toggle +seed=6",
      "+test=geometry +ready=stall +seed=7",
      "+test=strips +ready=stall +seed=8",
      "+test=reset_strip",
      "+test=reset_seg +seed=10",
      "+test=random +ready=toggle +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/vge.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_strip_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Font and Vector Graphics Engine for Embedded Systems",
      "High-Performance Graphics Controller MB86290"
    ]
  }
}