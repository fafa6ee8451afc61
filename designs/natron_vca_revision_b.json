{
  "top": "natron_vca",
  "files": [
    "build/revision_b/src/rtl/vca_pkg.sv",
    "build/revision_b/src/rtl/lib/vca_clock_gate.sv",
    "build/revision_b/src/rtl/lib/vca_ram_256x32.sv",
    "build/revision_b/src/rtl/lib/vca_ram_256x64.sv",
    "build/revision_b/src/rtl/lib/vca_ram_64x28.sv",
    "build/revision_b/src/rtl/lib/vca_regfile_128x64.sv",
    "build/revision_b/src/rtl/lib/vca_reset_sync.sv",
    "build/revision_b/src/rtl/lib/vca_sync.sv",
    "build/revision_b/src/rtl/stripe/vca_acc_bank.sv",
    "build/revision_b/src/rtl/stripe/vca_acc_bank_select.sv",
    "build/revision_b/src/rtl/stripe/vca_acc_contact_rebuild.sv",
    "build/revision_b/src/rtl/stripe/vca_acc_drain_arbiter.sv",
    "build/revision_b/src/rtl/stripe/vca_acc_drain_fifo.sv",
    "build/revision_b/src/rtl/stripe/vca_acc_issue.sv",
    "build/revision_b/src/rtl/stripe/vca_acc_merge.sv",
    "build/revision_b/src/rtl/stripe/vca_acc_rows.sv",
    "build/revision_b/src/rtl/stripe/vca_accumulator.sv",
    "build/revision_b/src/rtl/stripe/vca_beat_fifo.sv",
    "build/revision_b/src/rtl/stripe/vca_corr_group.sv",
    "build/revision_b/src/rtl/stripe/vca_corr_masks.sv",
    "build/revision_b/src/rtl/stripe/vca_correlator.sv",
    "build/revision_b/src/rtl/stripe/vca_drain_port.sv",
    "build/revision_b/src/rtl/stripe/vca_ingress.sv",
    "build/revision_b/src/rtl/stripe/vca_map_fetch.sv",
    "build/revision_b/src/rtl/stripe/vca_resampler.sv",
    "build/revision_b/src/rtl/stripe/vca_row_buffers.sv",
    "build/revision_b/src/rtl/stripe/vca_stripe.sv",
    "build/revision_b/src/rtl/top/natron_vca.sv",
    "build/revision_b/src/rtl/top/vca_cand_buffer.sv",
    "build/revision_b/src/rtl/top/vca_class_unit.sv",
    "build/revision_b/src/rtl/top/vca_core_status.sv",
    "build/revision_b/src/rtl/top/vca_drain_arbiter.sv",
    "build/revision_b/src/rtl/top/vca_drift_filter.sv",
    "build/revision_b/src/rtl/top/vca_drift_fit.sv",
    "build/revision_b/src/rtl/top/vca_drift_tracker.sv",
    "build/revision_b/src/rtl/top/vca_mailbox_cdc.sv",
    "build/revision_b/src/rtl/top/vca_mean_divider.sv",
    "build/revision_b/src/rtl/top/vca_registers.sv",
    "build/revision_b/src/rtl/top/vca_ring_node.sv",
    "build/revision_b/src/rtl/top/vca_settings_cdc.sv",
    "build/revision_b/src/rtl/top/vca_status_cdc.sv",
    "build/revision_b/src/rtl/top/vca_step_keeper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "natron_vca_tb",
    "files": [
      "build/revision_b/src/tb/cells/ICGx1_ASAP7_75t_L.sv",
      "build/revision_b/src/tb/vca_tb_pkg.sv",
      "build/revision_b/src/tb/vca_tb_pixel.sv",
      "build/revision_b/src/tb/vca_tb_candidate.sv",
      "build/revision_b/src/tb/vca_tb_ring.sv",
      "build/revision_b/src/tb/natron_vca_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/revision_b/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/revision_b/src/tests/cases/",
      "+test=dense +cases=build/revision_b/src/tests/cases/",
      "+test=drift +seed=3 +cases=build/revision_b/src/tests/cases/",
      "+test=edges +cases=build/revision_b/src/tests/cases/",
      "+test=edges +case=edges_neg +seed=4 +cases=build/revision_b/src/tests/cases/",
      "+test=hazards +seed=5 +cases=build/revision_b/src/tests/cases/",
      "+test=classes +seed=7 +cases=build/revision_b/src/tests/cases/",
      "+test=flush +seed=11 +cases=build/revision_b/src/tests/cases/",
      "+test=rowstep +seed=13 +cases=build/revision_b/src/tests/cases/",
      "+test=markers +seed=17 +cases=build/revision_b/src/tests/cases/",
      "+test=restart +seed=19 +cases=build/revision_b/src/tests/cases/",
      "+test=resets +seed=23 +ring_phase_ns=5.731 +verilator+rand+reset+2 +verilator+seed+23 +cases=build/revision_b/src/tests/cases/"
    ]
  },
  "spec": "build/revision_b/src/doc/spec.rst",
  "model": "build/revision_b/src/model/natron_vca_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "vca_stripe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/natron_vca/config.mk",
    "sdc": [
      "constraints/natron_vca.sdc"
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
