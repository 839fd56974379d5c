{
  "top": "scutum_spgemm",
  "files": [
    "rtl/spg_ahb_front.sv",
    "rtl/spg_band_lookup.sv",
    "rtl/spg_chunk_check.sv",
    "rtl/spg_clock_gate.sv",
    "rtl/spg_compare_exchange.sv",
    "rtl/spg_distributor.sv",
    "rtl/spg_fold_unit.sv",
    "rtl/spg_fp32_adder.sv",
    "rtl/spg_leaf_prefetch.sv",
    "rtl/spg_merge_engine.sv",
    "rtl/spg_merge_node.sv",
    "rtl/spg_mult_lane.sv",
    "rtl/spg_operand_bank.sv",
    "rtl/spg_operand_loader.sv",
    "rtl/spg_pair_gen.sv",
    "rtl/spg_pair_walk.sv",
    "rtl/spg_prefetch_queue.sv",
    "rtl/spg_regs.sv",
    "rtl/spg_reset_sync.sv",
    "rtl/spg_result_packer.sv",
    "rtl/spg_run_bank.sv",
    "rtl/spg_run_directory.sv",
    "rtl/spg_run_writer.sv",
    "rtl/spg_sequencer.sv",
    "rtl/spg_sorter.sv",
    "rtl/spg_sync.sv",
    "rtl/scutum_spgemm.sv"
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
      "tb/spg_ahb_master.sv",
      "tb/spg_operand_source.sv",
      "tb/spg_result_sink.sv",
      "tb/scutum_spgemm_tb.sv"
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