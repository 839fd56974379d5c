{
  "top": "scutum_spgemm",
  "files": [
    "build/compact600_fix1/src/rtl/spg_ahb_front.sv",
    "build/compact600_fix1/src/rtl/spg_band_lookup.sv",
    "build/compact600_fix1/src/rtl/spg_chunk_check.sv",
    "build/compact600_fix1/src/rtl/spg_clock_gate.sv",
    "build/compact600_fix1/src/rtl/spg_compare_exchange.sv",
    "build/compact600_fix1/src/rtl/spg_distributor.sv",
    "build/compact600_fix1/src/rtl/spg_fold_unit.sv",
    "build/compact600_fix1/src/rtl/spg_fp32_adder.sv",
    "build/compact600_fix1/src/rtl/spg_leaf_prefetch.sv",
    "build/compact600_fix1/src/rtl/spg_merge_engine.sv",
    "build/compact600_fix1/src/rtl/spg_merge_node.sv",
    "build/compact600_fix1/src/rtl/spg_mult_lane.sv",
    "build/compact600_fix1/src/rtl/spg_operand_bank.sv",
    "build/compact600_fix1/src/rtl/spg_operand_loader.sv",
    "build/compact600_fix1/src/rtl/spg_pair_gen.sv",
    "build/compact600_fix1/src/rtl/spg_pair_walk.sv",
    "build/compact600_fix1/src/rtl/spg_prefetch_queue.sv",
    "build/compact600_fix1/src/rtl/spg_regs.sv",
    "build/compact600_fix1/src/rtl/spg_reset_sync.sv",
    "build/compact600_fix1/src/rtl/spg_result_packer.sv",
    "build/compact600_fix1/src/rtl/spg_run_bank.sv",
    "build/compact600_fix1/src/rtl/spg_run_directory.sv",
    "build/compact600_fix1/src/rtl/spg_run_writer.sv",
    "build/compact600_fix1/src/rtl/spg_sequencer.sv",
    "build/compact600_fix1/src/rtl/spg_sorter.sv",
    "build/compact600_fix1/src/rtl/spg_sync.sv",
    "build/compact600_fix1/src/rtl/scutum_spgemm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.652,
      "target_ns": 0.652
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scutum_spgemm_tb",
    "files": [
      "build/compact600_fix1/src/tb/spg_ahb_master.sv",
      "build/compact600_fix1/src/tb/spg_operand_source.sv",
      "build/compact600_fix1/src/tb/spg_result_sink.sv",
      "build/compact600_fix1/src/tb/scutum_spgemm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1",
      "+test=backpressure +seed=2",
      "+test=limits",
      "+test=review",
      "+test=malformed",
      "+test=error_after_tlast",
      "+test=registers",
      "+test=core_reset",
      "+test=start_reset",
      "+test=fabric_reset",
      "+test=workload",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spgemm_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merge_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FullSparse: A Sparse-Aware GEMM Accelerator with Online Sparsity Prediction"
    ]
  }
}
