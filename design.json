{
  "top": "okehampton_dmc",
  "files": [
    "rtl/dmc_pkg.sv",
    "rtl/dmc_clock_gate.sv",
    "rtl/dmc_clock_mux.sv",
    "rtl/dmc_reset_sync.sv",
    "rtl/dmc_sram_2048x39.sv",
    "rtl/dmc_sram_256x32.sv",
    "rtl/dmc_sram_64x256.sv",
    "rtl/dmc_sram_64x28.sv",
    "rtl/dmc_cmd_pkg.sv",
    "rtl/dmc_age_matrix.sv",
    "rtl/dmc_age_pick.sv",
    "rtl/dmc_bank_timers.sv",
    "rtl/dmc_clocking.sv",
    "rtl/dmc_config.sv",
    "rtl/dmc_copy_window.sv",
    "rtl/dmc_core.sv",
    "rtl/dmc_dfi_command.sv",
    "rtl/dmc_dfi_data.sv",
    "rtl/dmc_find_first.sv",
    "rtl/dmc_gearbox.sv",
    "rtl/dmc_host_port.sv",
    "rtl/dmc_line_buffer.sv",
    "rtl/dmc_phase_counter.sv",
    "rtl/dmc_ppr_sequencer.sv",
    "rtl/dmc_refresh.sv",
    "rtl/dmc_request_queue.sv",
    "rtl/dmc_return_scheduler.sv",
    "rtl/dmc_round_robin.sv",
    "rtl/dmc_scheduler.sv",
    "rtl/dmc_secded_dec.sv",
    "rtl/dmc_secded_enc.sv",
    "rtl/dmc_slot_pool.sv",
    "rtl/dmc_sparing_port.sv",
    "rtl/dmc_status.sv",
    "rtl/dmc_subchannel.sv",
    "rtl/dmc_sync_fifo.sv",
    "rtl/dmc_table_lookup.sv",
    "rtl/okh_pkg.sv",
    "rtl/okh_arbiter.sv",
    "rtl/okh_axil_slave.sv",
    "rtl/okh_clocking.sv",
    "rtl/okh_command_stage.sv",
    "rtl/okh_egress_fifo.sv",
    "rtl/okh_host_lane.sv",
    "rtl/okh_lane_bus.sv",
    "rtl/okh_partition_stage.sv",
    "rtl/okh_registers.sv",
    "rtl/okh_request_fifo.sv",
    "rtl/okh_secded_decoder.sv",
    "rtl/okh_secded_encoder.sv",
    "rtl/okh_sparing_controller.sv",
    "rtl/okehampton_dmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 0.952381,
      "target_ns": 0.952381
    },
    {
      "port": "ck_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_quarter_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "okehampton_dmc_tb",
    "files": [
      "tb/dmc_tb_pkg.sv",
      "tb/axil_master.sv",
      "tb/ddr5_device.sv",
      "tb/host_lane.sv",
      "tb/okehampton_dmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=random",
      "+test=copy",
      "+test=repair",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_half",
      "+test=reset_quarter",
      "+test=registers",
      "+test=div_sync"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram7_64x28",
    "fakeram7_2048x39",
    "dmc_subchannel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/okehampton_dmc/config.mk",
    "sdc": [
      "constraints/okehampton_dmc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
