{
 "top": "marietta_dmx",
 "files": [
  "rtl/dmx_bank_coefficients.sv",
  "rtl/dmx_ahb_regs.sv",
  "rtl/dmx_back_end.sv",
  "rtl/dmx_band_clip.sv",
  "rtl/dmx_bank_branch.sv",
  "rtl/dmx_bank_rotator.sv",
  "rtl/dmx_budget_converter.sv",
  "rtl/dmx_budget_final_sum.sv",
  "rtl/dmx_budget_loop.sv",
  "rtl/dmx_buffer_bank.sv",
  "rtl/dmx_clock_gate.sv",
  "rtl/dmx_clock_gen.sv",
  "rtl/dmx_clock_mux.sv",
  "rtl/dmx_core_port.sv",
  "rtl/dmx_egress.sv",
  "rtl/dmx_front_end.sv",
  "rtl/dmx_ifft.sv",
  "rtl/dmx_ifft_butterfly.sv",
  "rtl/dmx_ifft_cmul.sv",
  "rtl/dmx_ifft_commutator.sv",
  "rtl/dmx_ifft_commutator_128.sv",
  "rtl/dmx_ifft_commutator_64.sv",
  "rtl/dmx_ifft_delay_line.sv",
  "rtl/dmx_ifft_event_delay.sv",
  "rtl/dmx_ifft_stage.sv",
  "rtl/dmx_ifft_tag_queue.sv",
  "rtl/dmx_ifft_tracker.sv",
  "rtl/dmx_ifft_twiddle_rom.sv",
  "rtl/dmx_ifft_w8_rotator.sv",
  "rtl/dmx_ingress.sv",
  "rtl/dmx_mapper.sv",
  "rtl/dmx_mapper_point.sv",
  "rtl/dmx_mapper_table.sv",
  "rtl/dmx_payload_fifo.sv",
  "rtl/dmx_playback_control.sv",
  "rtl/dmx_ram_256x64.sv",
  "rtl/dmx_regfile_128x64.sv",
  "rtl/dmx_regfile_64x64.sv",
  "rtl/dmx_reset_control.sv",
  "rtl/dmx_reset_sync.sv",
  "rtl/dmx_symbol_buffer.sv",
  "rtl/dmx_sync.sv",
  "rtl/dmx_synthesis_bank.sv",
  "rtl/dmx_unpacker.sv",
  "rtl/marietta_dmx.sv"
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