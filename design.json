{
  "top": "qrd_top",
  "files": [
    "rtl/qrd_pkg.sv",
    "rtl/common/qrd_clock_gate.sv",
    "rtl/common/qrd_reset_sync.sv",
    "rtl/common/qrd_sram_128x64.sv",
    "rtl/common/qrd_sram_256x64.sv",
    "rtl/tile/qrd_booth_encoder.sv",
    "rtl/tile/qrd_booth_rows.sv",
    "rtl/tile/qrd_dadda_tree.sv",
    "rtl/tile/qrd_diagonal.sv",
    "rtl/tile/qrd_prefix_adder.sv",
    "rtl/tile/qrd_result_buffer.sv",
    "rtl/tile/qrd_rotator.sv",
    "rtl/tile/qrd_round_finish.sv",
    "rtl/tile/qrd_round_prepare.sv",
    "rtl/tile/qrd_rsqrt_table.sv",
    "rtl/tile/qrd_split_adder.sv",
    "rtl/tile/qrd_tile.sv",
    "rtl/top/qrd_axi_regs.sv",
    "rtl/top/qrd_column_reader.sv",
    "rtl/top/qrd_entry_scale.sv",
    "rtl/top/qrd_event_stretch.sv",
    "rtl/top/qrd_exponent_store.sv",
    "rtl/top/qrd_input_bank.sv",
    "rtl/top/qrd_input_skew.sv",
    "rtl/top/qrd_input_writer.sv",
    "rtl/top/qrd_issue_queue.sv",
    "rtl/top/qrd_normalizer.sv",
    "rtl/top/qrd_output_bank.sv",
    "rtl/top/qrd_output_exponent.sv",
    "rtl/top/qrd_output_lane.sv",
    "rtl/top/qrd_output_port.sv",
    "rtl/top/qrd_output_round.sv",
    "rtl/top/qrd_row_schedule.sv",
    "rtl/top/qrd_sequencer.sv",
    "rtl/top/qrd_sigma_align.sv",
    "rtl/top/qrd_slot_tracker.sv",
    "rtl/top/qrd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qrd_tb",
    "files": [
      "tb/qrd_tb_reset_window.sv",
      "tb/qrd_tb_hold_check.sv",
      "tb/qrd_tb_axi_check.sv",
      "tb/qrd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=qr +seed=1",
      "+test=cholesky +seed=2",
      "+test=short_groups",
      "+test=mixed_modes",
      "+test=backpressure +seed=5",
      "+test=axi +seed=6",
      "+test=special",
      "+test=reset_core +seed=8",
      "+test=reset_axi +seed=9",
      "+test=reset_min +seed=10",
      "+test=largest",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qrd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "qrd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/qrd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_matrix_interval_cycles",
    "claimed": 12
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
