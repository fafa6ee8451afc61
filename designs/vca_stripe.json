{
  "top": "vca_stripe",
  "files": [
    "rtl/vca_pkg.sv",
    "rtl/lib/vca_clock_gate.sv",
    "rtl/lib/vca_ram_256x32.sv",
    "rtl/lib/vca_ram_256x64.sv",
    "rtl/lib/vca_ram_64x28.sv",
    "rtl/lib/vca_regfile_128x64.sv",
    "rtl/lib/vca_reset_sync.sv",
    "rtl/lib/vca_sync.sv",
    "rtl/stripe/vca_acc_bank.sv",
    "rtl/stripe/vca_acc_bank_select.sv",
    "rtl/stripe/vca_acc_contact_rebuild.sv",
    "rtl/stripe/vca_acc_drain_arbiter.sv",
    "rtl/stripe/vca_acc_drain_fifo.sv",
    "rtl/stripe/vca_acc_issue.sv",
    "rtl/stripe/vca_acc_merge.sv",
    "rtl/stripe/vca_acc_rows.sv",
    "rtl/stripe/vca_accumulator.sv",
    "rtl/stripe/vca_beat_fifo.sv",
    "rtl/stripe/vca_corr_group.sv",
    "rtl/stripe/vca_corr_masks.sv",
    "rtl/stripe/vca_correlator.sv",
    "rtl/stripe/vca_drain_port.sv",
    "rtl/stripe/vca_ingress.sv",
    "rtl/stripe/vca_map_fetch.sv",
    "rtl/stripe/vca_resampler.sv",
    "rtl/stripe/vca_row_buffers.sv",
    "rtl/stripe/vca_stripe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "natron_vca_tb",
    "files": [
      "rtl/top/natron_vca.sv",
      "rtl/top/vca_cand_buffer.sv",
      "rtl/top/vca_class_unit.sv",
      "rtl/top/vca_core_status.sv",
      "rtl/top/vca_drain_arbiter.sv",
      "rtl/top/vca_drift_filter.sv",
      "rtl/top/vca_drift_fit.sv",
      "rtl/top/vca_drift_tracker.sv",
      "rtl/top/vca_mailbox_cdc.sv",
      "rtl/top/vca_mean_divider.sv",
      "rtl/top/vca_registers.sv",
      "rtl/top/vca_ring_node.sv",
      "rtl/top/vca_settings_cdc.sv",
      "rtl/top/vca_status_cdc.sv",
      "rtl/top/vca_step_keeper.sv",
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/vca_tb_pkg.sv",
      "tb/vca_tb_pixel.sv",
      "tb/vca_tb_candidate.sv",
      "tb/vca_tb_ring.sv",
      "tb/natron_vca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=drift +seed=3",
      "+test=edges",
      "+test=edges +case=edges_neg +seed=4",
      "+test=hazards +seed=5",
      "+test=classes +seed=7",
      "+test=flush +seed=11",
      "+test=rowstep +seed=13",
      "+test=markers +seed=17",
      "+test=restart +seed=19",
      "+test=resets +seed=23 +ring_phase_ns=5.731 +verilator+rand+reset+2 +verilator+seed+23"
    ],
    "instance": "dut.u_stripe0"
  },
  "spec": "doc/spec.rst",
  "model": "model/natron_vca_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vca_stripe/config.mk",
    "sdc": [
      "constraints/vca_stripe.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
