{
  "top": "kairouan_fbc",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_arbiter.sv",
    "rtl/fbc_cdc_fifo.sv",
    "rtl/fbc_clear_count.sv",
    "rtl/fbc_clock_ctrl.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_clock_mux.sv",
    "rtl/fbc_clock_or.sv",
    "rtl/fbc_core_regs.sv",
    "rtl/fbc_display.sv",
    "rtl/fbc_host.sv",
    "rtl/fbc_link_ctrl.sv",
    "rtl/fbc_mem_regs.sv",
    "rtl/fbc_mem_side.sv",
    "rtl/fbc_merge_clear.sv",
    "rtl/fbc_microcode.sv",
    "rtl/fbc_phy_if.sv",
    "rtl/fbc_pipe_in.sv",
    "rtl/fbc_rbuf_disp.sv",
    "rtl/fbc_rbuf_drain.sv",
    "rtl/fbc_rbuf_host.sv",
    "rtl/fbc_rbuf_pipe.sv",
    "rtl/fbc_read_bufs.sv",
    "rtl/fbc_reg_handshake.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_ring.sv",
    "rtl/fbc_scan_out.sv",
    "rtl/fbc_seq_banks.sv",
    "rtl/fbc_seq_returns.sv",
    "rtl/fbc_seq_timer.sv",
    "rtl/fbc_sequencer.sv",
    "rtl/fbc_sram_32x256.sv",
    "rtl/fbc_sram_32x512.sv",
    "rtl/fbc_sram_8x1024.sv",
    "rtl/fbc_sync.sv",
    "rtl/fbc_wcb.sv",
    "rtl/fbc_wcb_first.sv",
    "rtl/fbc_wcb_marker.sv",
    "rtl/fbc_wcb_order.sv",
    "rtl/kairouan_fbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_mem",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kairouan_fbc_tb",
    "files": [
      "rtl/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "rtl/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v",
      "rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/fbc_tb_pkg.sv",
      "tb/fbc_tb_sdram.sv",
      "tb/fbc_tb_phy.sv",
      "tb/fbc_tb_ring.sv",
      "tb/fbc_tb_pipe.sv",
      "tb/fbc_tb_display.sv",
      "tb/fbc_tb_host.sv",
      "tb/kairouan_fbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_mem +seed=3",
      "+test=reset_ring +seed=4",
      "+test=collide +seed=5",
      "+test=banks +seed=6",
      "+test=mask_beat +seed=7",
      "+test=refresh +seed=8 +retention_scale=18",
      "+test=mixed +seed=9",
      "+test=host +seed=10",
      "+test=ring +seed=11",
      "+test=scan +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/fbc_tb_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clear_bus_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Advanced 3D Frame Buffer"
    ]
  }
}
