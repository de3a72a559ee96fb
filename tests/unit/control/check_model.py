#!/usr/bin/env python3
# ============================================================================
# check_model.py : checks of the register map model
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from dmx_model import control  # noqa: E402

passed = 0
failed = 0


def check(condition, message):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print(f"FAIL {message}")


# Shadow reset values of the configuration crossing
expected = {
    "cfg_band_enable": 0,
    "cfg_band_size": 0xFF,
    "cfg_band_cp": 0,
    "cfg_band_threshold": sum(0x7FFF << (15 * band) for band in range(4)),
    "cfg_band_margin": 0,
    "cfg_frame_length": 1024,
    "cfg_final_clip": 8191,
    "cfg_threshold_step": 16,
    "cfg_threshold_min": 256,
    "cfg_loop_enable": 0,
}
for name, value in expected.items():
    check(control.RESET_SHADOWS[name] == value, f"reset shadow {name}")

# Responses
cases = [
    (0x000, 2, False, control.OKAY),
    (0x000, 2, True, control.ERROR),
    (0x01C, 2, True, control.ERROR),
    (0x004, 0, False, control.ERROR),
    (0x004, 1, True, control.ERROR),
    (0x00D, 2, True, control.ERROR),
    (0x02C, 2, False, control.ERROR),
    (0x05C, 2, False, control.ERROR),
    (0x058, 2, True, control.OKAY),
    (0x060, 2, False, control.ERROR),
    (0x104, 2, False, control.OKAY),
    (0x104, 2, True, control.ERROR),
    (0x144, 2, False, control.OKAY),
    (0x148, 2, False, control.ERROR),
    (0x200, 2, False, control.ERROR),
    (0x2000, 2, True, control.OKAY),
    (0x3FFC, 2, False, control.OKAY),
    (0x4000, 2, True, control.ERROR),
    (0xFFFC, 2, False, control.ERROR),
]
for address, size, write, outcome in cases:
    check(control.response(address, size, write) == outcome,
          f"response 0x{address:04x} size {size} write {write}")
check(control.response(0x2000, 2, False, core_in_reset=True) == control.ERROR, "table in core reset")
check(control.response(0x140, 2, False, core_in_reset=True) == control.ERROR, "status in core reset")
check(control.response(0x004, 2, True, core_in_reset=True) == control.OKAY, "register in core reset")

# Register writes keep only their fields
registers = control.reset_registers()
registers = control.write_register(registers, 0x020, 0xFFFFFFFF)
check(control.read_register(registers, 0x020) == 0x7F03, "BAND_CONFIG mask")
shadow = control.shadows(registers)
check(shadow["cfg_band_cp"] & 0x7F == 0x7F and shadow["cfg_band_size"] & 3 == 3, "band 0 shadow")

# Table placement
check(control.table_location(0) == (0, 0, 0), "table entry 0")
check(control.table_location(511) == (0, 127, 3), "table entry 511")
check(control.table_location(512) == (0, 128, 0), "table entry 512")
check(control.table_location(1536 + 5) == (1, 129, 1), "table entry 1541")
check(control.table_index(control.table_address(3, 511)) == 2047, "table address")
check(control.table_read_value(0xF5A3) == 0x05A3, "table read clears bits 15:12")
check(control.crossing_request(0x2004, True) == (control.OP_TABLE_WRITE, 1), "held table address")

print(f"control model: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
