{
  "top": "otaru",
  "files": [
    "rtl/otaru_pkg.sv",
    "rtl/axi_master.sv",
    "rtl/axi_master_fifo.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/frame_pool.sv",
    "rtl/gc_scheduler.sv",
    "rtl/hazard_table.sv",
    "rtl/index_egress.sv",
    "rtl/log_head.sv",
    "rtl/log_head_aligner.sv",
    "rtl/log_head_crc.sv",
    "rtl/otaru.sv",
    "rtl/page_egress.sv",
    "rtl/put_ingress.sv",
    "rtl/relocator.sv",
    "rtl/relocator_crc.sv",
    "rtl/relocator_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/segment_table.sv",
    "rtl/sram_bitmap.sv",
    "rtl/sram_frame.sv",
    "rtl/sram_heap_level6.sv",
    "rtl/sram_heap_level7.sv",
    "rtl/sram_segment.sv",
    "rtl/sync_cell.sv",
    "rtl/validity_bitmap.sv",
    "rtl/victim_heap.sv",
    "rtl/victim_heap_level.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "clk_fab",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "otaru_tb",
    "files": [
      "model/otaru_model.sv",
      "tb/otaru_tb_pkg.sv",
      "tb/otaru_tb_axi.sv",
      "tb/otaru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=race",
      "+test=reset",
      "+test=fabreset",
      "+test=limit",
      "+test=error",
      "+test=grant",
      "+test=heap",
      "+test=crossing",
      "+test=crossing_stall"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/otaru_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_2048x39",
    "fakeram_32x46",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/otaru_func.sdc"
    ]
  },
  "goal": {
    "figure": "page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
