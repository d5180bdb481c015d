{
  "top": "ring_switch",
  "files": [
    "rtl/ring_switch_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/cam_packet_builder.sv",
    "rtl/cam_packetizer.sv",
    "rtl/cam_pixel_writer.sv",
    "rtl/clock_gate.sv",
    "rtl/crossbar.sv",
    "rtl/egress_port.sv",
    "rtl/event_counter.sv",
    "rtl/insertion_buffer.sv",
    "rtl/lane_arbiter.sv",
    "rtl/lane_decode.sv",
    "rtl/policer.sv",
    "rtl/policer_mover.sv",
    "rtl/policer_product.sv",
    "rtl/reorder.sv",
    "rtl/reorder_arrival_queue.sv",
    "rtl/reorder_event_pending.sv",
    "rtl/reorder_free_list.sv",
    "rtl/reorder_pipeline.sv",
    "rtl/reorder_scheduler.sv",
    "rtl/reorder_writer.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_lane.sv",
    "rtl/ring_switch.sv",
    "rtl/rx_fifo.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_cell.sv",
    "rtl/transit_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_rxa",
      "period_ns": 12.49875,
      "target_ns": 12.49875
    },
    {
      "port": "clk_rxb",
      "period_ns": 12.49875,
      "target_ns": 12.49875
    },
    {
      "port": "clk_pix",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rxa_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rxb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ring_switch_tb",
    "files": [
      "tb/ring_switch_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=through",
      "+test=policer",
      "+test=reorder",
      "+test=resets",
      "+test=reset_length",
      "+test=apb",
      "+test=egress",
      "+test=egress +seed=2",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=hops"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ring_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "ring_throughput_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
