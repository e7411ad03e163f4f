{
  "top": "rubythroat_bsc",
  "files": [
    "rtl/align_buffer.sv",
    "rtl/async_fifo.sv",
    "rtl/axi_core_transfer.sv",
    "rtl/axi_regs.sv",
    "rtl/carrier_recovery.sv",
    "rtl/clock_controller.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_or.sv",
    "rtl/core_domain.sv",
    "rtl/elastic_buffer.sv",
    "rtl/equalizer.sv",
    "rtl/event_counter.sv",
    "rtl/farrow_evaluator.sv",
    "rtl/frame_selector.sv",
    "rtl/front_end.sv",
    "rtl/handshake.sv",
    "rtl/output_fifo.sv",
    "rtl/pb_settings.sv",
    "rtl/protection_demod.sv",
    "rtl/reset_sync.sv",
    "rtl/seed_loader.sv",
    "rtl/shadow_manager.sv",
    "rtl/sine_table.sv",
    "rtl/snapshot_skid.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/symbol_slicer.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_bit_preset.sv",
    "rtl/uw_correlator.sv",
    "rtl/rubythroat_bsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.928,
      "target_ns": 8.928
    },
    {
      "port": "clk_pb",
      "period_ns": 8.928,
      "target_ns": 8.928
    },
    {
      "port": "clk_axi",
      "period_ns": 17.856,
      "target_ns": 17.856
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rubythroat_bsc_tb",
    "files": [
      "tb/rubythroat_bsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm_plus",
      "+test=ppm_minus",
      "+test=qam",
      "+test=reset_core",
      "+test=reset_pb",
      "+test=reset_axi",
      "+test=reset_min",
      "+test=fec_stall",
      "+test=fade",
      "+test=switch",
      "+test=phase"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rubythroat_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
