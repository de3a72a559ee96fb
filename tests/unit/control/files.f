// ============================================================================
// files.f : sources of the control testbench
// ============================================================================

tb/cells/asap7_cells.sv
rtl/dmx_clock_gate.sv
rtl/dmx_clock_mux.sv
rtl/dmx_sync.sv
rtl/dmx_reset_sync.sv
rtl/dmx_reset_control.sv
rtl/dmx_clock_gen.sv
rtl/dmx_ahb_regs.sv
rtl/dmx_core_port.sv
tests/unit/control/tb_control.sv
