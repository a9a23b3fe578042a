{
  "top": "pulpit_vlsu",
  "files": [
    "rtl/vlsu_pkg.sv",
    "rtl/vlsu_sync.sv",
    "rtl/vlsu_clock_gate.sv",
    "rtl/vlsu_sram_128x64.sv",
    "rtl/slice/vlsu_address_stop.sv",
    "rtl/slice/vlsu_bank_port.sv",
    "rtl/slice/vlsu_bank_queue.sv",
    "rtl/slice/vlsu_data_stop.sv",
    "rtl/slice/vlsu_due_buffer.sv",
    "rtl/slice/vlsu_landing_buffer.sv",
    "rtl/slice/vlsu_load_return.sv",
    "rtl/slice/vlsu_secded_decoder.sv",
    "rtl/slice/vlsu_secded_encoder.sv",
    "rtl/slice/vlsu_slice_fifo.sv",
    "rtl/slice/vlsu_slice_status.sv",
    "rtl/slice/vlsu_store_path.sv",
    "rtl/vlsu_slice.sv",
    "rtl/spine/vlsu_address_generator.sv",
    "rtl/spine/vlsu_completion.sv",
    "rtl/spine/vlsu_hazard_table.sv",
    "rtl/spine/vlsu_issue_control.sv",
    "rtl/spine/vlsu_operation_queue.sv",
    "rtl/spine/vlsu_range_unit.sv",
    "rtl/spine/vlsu_register_port.sv",
    "rtl/spine/vlsu_register_unit.sv",
    "rtl/spine/vlsu_spine_stop.sv",
    "rtl/pulpit_vlsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pulpit_vlsu_tb",
    "files": [
      "model/vlsu_reference_model.sv",
      "tb/pulpit_vlsu_tb_pkg.sv",
      "tb/vlsu_sequencer_driver.sv",
      "tb/vlsu_lane_model.sv",
      "tb/vlsu_bank_model.sv",
      "tb/vlsu_register_driver.sv",
      "tb/vlsu_port_monitor.sv",
      "tb/vlsu_test_program.sv",
      "tb/pulpit_vlsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/secded_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=strides",
      "+test=lengths",
      "+test=ordering",
      "+test=backpressure",
      "+test=ecc",
      "+test=core_reset",
      "+test=register_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=starvation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vlsu_reference_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "vlsu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pulpit_vlsu/config.mk",
    "sdc": [
      "constraints/pulpit_vlsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_elements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Ara: A 1 GHz+ Scalable and Energy-Efficient RISC-V Vector Processor with Multi-Precision Floating Point Support in 22 nm FD-SOI",
      "Microarchitectural Co-Optimization for Sustained Throughput of RISC-V Multi-Lane Chaining Vector Processors"
    ]
  }
}
