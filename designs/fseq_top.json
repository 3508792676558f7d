{
  "top": "fseq_top",
  "files": [
    "rtl/fseq_pkg.sv",
    "rtl/fseq_bch.sv",
    "rtl/fseq_channel.sv",
    "rtl/fseq_channel_codec.sv",
    "rtl/fseq_channel_out_stage.sv",
    "rtl/fseq_channel_seq.sv",
    "rtl/fseq_clock_gate.sv",
    "rtl/fseq_csr.sv",
    "rtl/fseq_csr_bridge.sv",
    "rtl/fseq_dec_if.sv",
    "rtl/fseq_desc_queue.sv",
    "rtl/fseq_die_queue.sv",
    "rtl/fseq_die_sched.sv",
    "rtl/fseq_host_if.sv",
    "rtl/fseq_phy_if.sv",
    "rtl/fseq_reset_sync.sv",
    "rtl/fseq_scrambler.sv",
    "rtl/fseq_sector_buf.sv",
    "rtl/fseq_sram_512x32.sv",
    "rtl/fseq_sram_512x64.sv",
    "rtl/fseq_sram_64x64.sv",
    "rtl/fseq_sync_bit.sv",
    "rtl/fseq_top.sv",
    "rtl/fseq_top_fifo.sv",
    "rtl/fseq_top_reader.sv",
    "rtl/fseq_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "fseq_tb",
    "files": [
      "tb/fseq_tb_pkg.sv",
      "tb/fseq_tb_nand.sv",
      "tb/fseq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=preempt",
      "+test=remainders",
      "+test=queue",
      "+test=order,slots",
      "+test=backpressure",
      "+test=resets",
      "+test=registers",
      "+test=errors",
      "+test=mix +seed=1 +rounds=2",
      "+test=catchup",
      "+test=reads_order,busy_slot,program_intake,absent_read,reset_csr,program_backlog,ceiling_fields,rejected_data,full_order_queue,suspend_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/fseq_ecc.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "fseq_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fseq_top/settings.tcl",
    "sdc": [
      "constraints/fseq_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sector_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Co-Processador de Hardware para o Executivo de Tempo-Real OReK"
    ]
  }
}
