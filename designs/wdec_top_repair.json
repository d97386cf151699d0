{
  "top": "wdec_top",
  "files": [
    "build/repair/source/rtl/wdec_clock_gate.sv",
    "build/repair/source/rtl/wdec_core_control.sv",
    "build/repair/source/rtl/wdec_core_reset.sv",
    "build/repair/source/rtl/wdec_event_counter.sv",
    "build/repair/source/rtl/wdec_fetcher.sv",
    "build/repair/source/rtl/wdec_handshake_receive.sv",
    "build/repair/source/rtl/wdec_handshake_send.sv",
    "build/repair/source/rtl/wdec_input_buffer.sv",
    "build/repair/source/rtl/wdec_lane.sv",
    "build/repair/source/rtl/wdec_output_stage.sv",
    "build/repair/source/rtl/wdec_partition.sv",
    "build/repair/source/rtl/wdec_partition_ports.sv",
    "build/repair/source/rtl/wdec_ram_256x32.sv",
    "build/repair/source/rtl/wdec_ram_256x64.sv",
    "build/repair/source/rtl/wdec_read_arbiter.sv",
    "build/repair/source/rtl/wdec_realign.sv",
    "build/repair/source/rtl/wdec_regfile_128x64.sv",
    "build/repair/source/rtl/wdec_regfile_64x64.sv",
    "build/repair/source/rtl/wdec_registers.sv",
    "build/repair/source/rtl/wdec_sequencer.sv",
    "build/repair/source/rtl/wdec_slice_assembler.sv",
    "build/repair/source/rtl/wdec_slot_queue.sv",
    "build/repair/source/rtl/wdec_spine_port.sv",
    "build/repair/source/rtl/wdec_splitter.sv",
    "build/repair/source/rtl/wdec_symbol_queue.sv",
    "build/repair/source/rtl/wdec_sync.sv",
    "build/repair/source/rtl/wdec_table_staging.sv",
    "build/repair/source/rtl/wdec_top.sv",
    "build/repair/source/rtl/wdec_word_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.876,
      "target_ns": 1.876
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
    "top": "wdec_tb",
    "files": [
      "build/repair/source/tb/wdec_tb_ahb.sv",
      "build/repair/source/tb/wdec_tb_source.sv",
      "build/repair/source/tb/wdec_tb_sink.sv",
      "build/repair/source/tb/wdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=basic +seed=1",
      "+test=random +seed=2",
      "+test=random +case=random_short +seed=3",
      "+test=edge +seed=4",
      "+test=skew",
      "+test=framing",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_min +seed=5",
      "+test=reset_min +seed=6",
      "+test=reset_sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "wdec_partition"
  ],
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wdec_top_func.sdc",
      "constraints/wdec_top_shift.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_cycles_per_word",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
