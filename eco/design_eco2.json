{
 "top": "marietta_dmx",
 "files": [
  "build/eco2/src/rtl/dmx_bank_coefficients.sv",
  "build/eco2/src/rtl/dmx_ahb_regs.sv",
  "build/eco2/src/rtl/dmx_back_end.sv",
  "build/eco2/src/rtl/dmx_band_clip.sv",
  "build/eco2/src/rtl/dmx_bank_branch.sv",
  "build/eco2/src/rtl/dmx_bank_rotator.sv",
  "build/eco2/src/rtl/dmx_budget_converter.sv",
  "build/eco2/src/rtl/dmx_budget_final_sum.sv",
  "build/eco2/src/rtl/dmx_budget_loop.sv",
  "build/eco2/src/rtl/dmx_buffer_bank.sv",
  "build/eco2/src/rtl/dmx_clock_gate.sv",
  "build/eco2/src/rtl/dmx_clock_gen.sv",
  "build/eco2/src/rtl/dmx_clock_mux.sv",
  "build/eco2/src/rtl/dmx_core_port.sv",
  "build/eco2/src/rtl/dmx_egress.sv",
  "build/eco2/src/rtl/dmx_front_end.sv",
  "build/eco2/src/rtl/dmx_ifft.sv",
  "build/eco2/src/rtl/dmx_ifft_butterfly.sv",
  "build/eco2/src/rtl/dmx_ifft_cmul.sv",
  "build/eco2/src/rtl/dmx_ifft_commutator.sv",
  "build/eco2/src/rtl/dmx_ifft_commutator_128.sv",
  "build/eco2/src/rtl/dmx_ifft_commutator_64.sv",
  "build/eco2/src/rtl/dmx_ifft_delay_line.sv",
  "build/eco2/src/rtl/dmx_ifft_event_delay.sv",
  "build/eco2/src/rtl/dmx_ifft_stage.sv",
  "build/eco2/src/rtl/dmx_ifft_tag_queue.sv",
  "build/eco2/src/rtl/dmx_ifft_tracker.sv",
  "build/eco2/src/rtl/dmx_ifft_twiddle_rom.sv",
  "build/eco2/src/rtl/dmx_ifft_w8_rotator.sv",
  "build/eco2/src/rtl/dmx_ingress.sv",
  "build/eco2/src/rtl/dmx_mapper.sv",
  "build/eco2/src/rtl/dmx_mapper_point.sv",
  "build/eco2/src/rtl/dmx_mapper_table.sv",
  "build/eco2/src/rtl/dmx_payload_fifo.sv",
  "build/eco2/src/rtl/dmx_playback_control.sv",
  "build/eco2/src/rtl/dmx_ram_256x64.sv",
  "build/eco2/src/rtl/dmx_regfile_128x64.sv",
  "build/eco2/src/rtl/dmx_regfile_64x64.sv",
  "build/eco2/src/rtl/dmx_reset_control.sv",
  "build/eco2/src/rtl/dmx_reset_sync.sv",
  "build/eco2/src/rtl/dmx_symbol_buffer.sv",
  "build/eco2/src/rtl/dmx_sync.sv",
  "build/eco2/src/rtl/dmx_synthesis_bank.sv",
  "build/eco2/src/rtl/dmx_unpacker.sv",
  "build/eco2/src/rtl/marietta_dmx.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.941176,
   "target_ns": 0.941176
  },
  {
   "port": "hclk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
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
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "marietta_dmx_tb",
  "files": [
   "tb/ahb_master.sv",
   "tb/payload_source.sv",
   "tb/converter_monitor.sv",
   "tb/band_tracker.sv",
   "tb/marietta_dmx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=qpsk64",
   "+test=sizes",
   "+test=saturation",
   "+test=underrun",
   "+test=band_enable",
   "+test=strobe",
   "+test=table",
   "+test=core_reset,reset_payload",
   "+test=hreset,reset_cases",
   "+test=reset_length",
   "+test=mixed,ring_full,random_order,silent_band"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/dmx_model/top.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/marietta_dmx.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_samples_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}