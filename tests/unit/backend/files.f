// ============================================================================
// files.f : back end unit testbench sources
// ============================================================================

tb/cells/asap7_cells.sv
rtl/dmx_clock_gate.sv
rtl/dmx_bank_coefficients.sv
rtl/dmx_band_clip.sv
rtl/dmx_bank_rotator.sv
rtl/dmx_bank_branch.sv
rtl/dmx_synthesis_bank.sv
rtl/dmx_egress.sv
rtl/dmx_budget_converter.sv
rtl/dmx_budget_final_sum.sv
rtl/dmx_budget_loop.sv
rtl/dmx_back_end.sv
tests/unit/backend/tb_back_end.sv
