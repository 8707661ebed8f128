{
  "top": "lrx_top",
  "files": [
    "rtl/lrx_adc_capture.sv",
    "rtl/lrx_async_fifo.sv",
    "rtl/lrx_bin_pair.sv",
    "rtl/lrx_chanest.sv",
    "rtl/lrx_clock_gate.sv",
    "rtl/lrx_cmul.sv",
    "rtl/lrx_combiner.sv",
    "rtl/lrx_cordic_vec.sv",
    "rtl/lrx_csa_tree.sv",
    "rtl/lrx_detector.sv",
    "rtl/lrx_dm_out.sv",
    "rtl/lrx_escalation.sv",
    "rtl/lrx_fft.sv",
    "rtl/lrx_fft_adder.sv",
    "rtl/lrx_fft_butterfly.sv",
    "rtl/lrx_fft_cmul.sv",
    "rtl/lrx_fft_delay.sv",
    "rtl/lrx_fft_twiddle.sv",
    "rtl/lrx_ldpc_symbols.sv",
    "rtl/lrx_mac_out.sv",
    "rtl/lrx_mmse.sv",
    "rtl/lrx_nco.sv",
    "rtl/lrx_reg_port.sv",
    "rtl/lrx_regs.sv",
    "rtl/lrx_replay.sv",
    "rtl/lrx_reset_sync.sv",
    "rtl/lrx_sig_demod.sv",
    "rtl/lrx_snr.sv",
    "rtl/lrx_sram_128x64.sv",
    "rtl/lrx_sram_256x128.sv",
    "rtl/lrx_sram_256x32.sv",
    "rtl/lrx_sram_256x64.sv",
    "rtl/lrx_sram_2p_128x64.sv",
    "rtl/lrx_sram_2p_32x46.sv",
    "rtl/lrx_sram_2p_64x64.sv",
    "rtl/lrx_sync.sv",
    "rtl/lrx_viterbi.sv",
    "rtl/lrx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    },
    {
      "port": "adc_a_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "adc_b_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_a_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_b_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lrx_tb",
    "files": [
      "tb/lrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=formats",
      "+test=fading",
      "+test=workload",
      "+test=backpressure",
      "+test=escalate",
      "+test=resets",
      "+test=wake",
      "+test=stall",
      "+test=sigerr",
      "+test=chains",
      "+test=cfo",
      "+test=levels"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lrx_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
