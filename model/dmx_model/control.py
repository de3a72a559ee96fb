# ============================================================================
# control.py : register map and AHB access rules
# ============================================================================

from dataclasses import dataclass
from typing import Dict, List, Optional, Tuple

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

ID_VALUE = 0x4D440100

BANDS = 4
TABLE_BASE = 0x2000
TABLE_ENTRIES = 2048
TABLE_ENTRIES_PER_BAND = 512
STATUS_BASE = 0x100

# Bus timing of the slave, in hclk cycles
REGISTER_READ_WAITS = 1
ERROR_WAITS = 1
HANDSHAKE_SETTLE_CYCLES = 15

OKAY = "OKAY"
ERROR = "ERROR"

# Operations of the crossing
OP_COPY = 0
OP_TABLE_WRITE = 1
OP_TABLE_READ = 2
OP_STATUS_READ = 3


@dataclass(frozen=True)
class Field:
    name: str
    low: int
    width: int
    reset: int

    @property
    def mask(self) -> int:
        return ((1 << self.width) - 1) << self.low


@dataclass(frozen=True)
class Register:
    name: str
    address: int
    access: str
    fields: Tuple[Field, ...]

    @property
    def mask(self) -> int:
        value = 0
        for item in self.fields:
            value |= item.mask
        return value

    @property
    def reset(self) -> int:
        value = 0
        for item in self.fields:
            value |= item.reset << item.low
        return value


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

def _band_registers(band: int) -> List[Register]:
    base = 0x020 + 0x10 * band
    return [
        Register(f"BAND_CONFIG{band}", base, "RW",
                 (Field("size", 0, 2, 3), Field("cp", 8, 7, 0))),
        Register(f"BAND_THRESHOLD{band}", base + 4, "RW",
                 (Field("threshold", 0, 15, 0x7FFF),)),
        Register(f"BAND_MARGIN{band}", base + 8, "RW",
                 (Field("margin", 0, 24, 0),)),
    ]


def _status_registers(band: int) -> List[Register]:
    base = STATUS_BASE + 0x10 * band
    return [
        Register(f"THRESHOLD_NOW{band}", base, "RO", (Field("threshold", 0, 15, 0x7FFF),)),
        Register(f"DROPS{band}", base + 4, "RO", (Field("drops", 0, 16, 0),)),
        Register(f"UNDERRUNS{band}", base + 8, "RO", (Field("underruns", 0, 16, 0),)),
        Register(f"PAYLOAD_ERRORS{band}", base + 12, "RO",
                 (Field("short", 0, 8, 0), Field("long", 8, 8, 0))),
    ]


HCLK_REGISTERS: List[Register] = [
    Register("ID", 0x000, "RO", (Field("id", 0, 32, ID_VALUE),)),
    Register("CTRL", 0x004, "RW", (Field("loop_enable", 0, 1, 0),)),
    Register("BAND_ENABLE", 0x008, "RW", (Field("band_enable", 0, 4, 0),)),
    Register("FRAME_LENGTH", 0x00C, "RW", (Field("frame_length", 0, 16, 1024),)),
    Register("FINAL_CLIP", 0x010, "RW", (Field("final_clip", 0, 13, 8191),)),
    Register("THRESHOLD_STEP", 0x014, "RW", (Field("threshold_step", 0, 8, 16),)),
    Register("THRESHOLD_MIN", 0x018, "RW", (Field("threshold_min", 0, 15, 256),)),
    Register("STATUS", 0x01C, "RO",
             (Field("core_reset", 0, 1, 0), Field("copy_pending", 1, 1, 1))),
] + [register for band in range(BANDS) for register in _band_registers(band)]

CORE_REGISTERS: List[Register] = [
    register for band in range(BANDS) for register in _status_registers(band)
] + [
    Register("FRAME_COUNT", 0x140, "RO", (Field("frame_count", 0, 16, 0),)),
    Register("CONVERTER", 0x144, "RO",
             (Field("level_min", 0, 5, 0), Field("level_max", 8, 5, 0),
              Field("strobe_count", 16, 8, 0))),
]

BY_ADDRESS: Dict[int, Register] = {r.address: r for r in HCLK_REGISTERS + CORE_REGISTERS}
BY_NAME: Dict[str, Register] = {r.name: r for r in HCLK_REGISTERS + CORE_REGISTERS}


# ----------------------------------------------------------------------------
# Access rules
# ----------------------------------------------------------------------------

def region(address: int) -> Optional[str]:
    """Returns 'hclk', 'status', 'table' or None for an unmapped word."""
    if TABLE_BASE <= address < TABLE_BASE + 4 * TABLE_ENTRIES:
        return "table"
    register = BY_ADDRESS.get(address & ~3)
    if register is None:
        return None
    return "status" if register in CORE_REGISTERS else "hclk"


def response(address: int, size: int, write: bool, core_in_reset: bool = False) -> str:
    """Bus response of one transfer (HSIZE code in size)."""
    if size != 2 or address & 3:
        return ERROR
    kind = region(address)
    if kind is None:
        return ERROR
    if kind == "table":
        return ERROR if core_in_reset else OKAY
    register = BY_ADDRESS[address]
    if write and register.access == "RO":
        return ERROR
    if kind == "status" and core_in_reset:
        return ERROR
    return OKAY


def is_configuration(address: int) -> bool:
    register = BY_ADDRESS.get(address)
    return register is not None and register.access == "RW"


# ----------------------------------------------------------------------------
# Configuration registers
# ----------------------------------------------------------------------------

def reset_registers() -> Dict[int, int]:
    return {r.address: r.reset for r in HCLK_REGISTERS if r.access == "RW"}


def write_register(registers: Dict[int, int], address: int, data: int) -> Dict[int, int]:
    """Value of the registers after a write. Unused bits are dropped."""
    if not is_configuration(address):
        raise ValueError(f"0x{address:04x} is not a configuration register")
    result = dict(registers)
    result[address] = data & BY_ADDRESS[address].mask
    return result


def read_register(registers: Dict[int, int], address: int,
                  core_in_reset: bool = False, copy_pending: bool = False) -> int:
    if address == 0x000:
        return ID_VALUE
    if address == 0x01C:
        return int(core_in_reset) | (int(copy_pending) << 1)
    return registers[address]


def field(registers: Dict[int, int], name: str, item: str) -> int:
    register = BY_NAME[name]
    for entry in register.fields:
        if entry.name == item:
            return (registers[register.address] >> entry.low) & ((1 << entry.width) - 1)
    raise KeyError(item)


def shadows(registers: Dict[int, int]) -> Dict[str, int]:
    """The cfg_* shadow vectors that a copy loads, band b at slice b."""
    result = {
        "cfg_loop_enable": field(registers, "CTRL", "loop_enable"),
        "cfg_band_enable": field(registers, "BAND_ENABLE", "band_enable"),
        "cfg_frame_length": field(registers, "FRAME_LENGTH", "frame_length"),
        "cfg_final_clip": field(registers, "FINAL_CLIP", "final_clip"),
        "cfg_threshold_step": field(registers, "THRESHOLD_STEP", "threshold_step"),
        "cfg_threshold_min": field(registers, "THRESHOLD_MIN", "threshold_min"),
        "cfg_band_size": 0,
        "cfg_band_cp": 0,
        "cfg_band_threshold": 0,
        "cfg_band_margin": 0,
    }
    for band in range(BANDS):
        result["cfg_band_size"] |= field(registers, f"BAND_CONFIG{band}", "size") << (2 * band)
        result["cfg_band_cp"] |= field(registers, f"BAND_CONFIG{band}", "cp") << (7 * band)
        result["cfg_band_threshold"] |= (
            field(registers, f"BAND_THRESHOLD{band}", "threshold") << (15 * band))
        result["cfg_band_margin"] |= field(registers, f"BAND_MARGIN{band}", "margin") << (24 * band)
    return result


RESET_SHADOWS = shadows(reset_registers())


# ----------------------------------------------------------------------------
# Table entries
# ----------------------------------------------------------------------------

def table_address(band: int, subcarrier: int) -> int:
    return TABLE_BASE + 4 * (band * TABLE_ENTRIES_PER_BAND + subcarrier)


def table_index(address: int) -> int:
    return (address - TABLE_BASE) >> 2


def table_location(index: int) -> Tuple[int, int, int]:
    """Macro, word and lane that hold table entry index."""
    band, subcarrier = divmod(index, TABLE_ENTRIES_PER_BAND)
    return band >> 1, (band & 1) * 128 + subcarrier // 4, subcarrier % 4


def table_entry(gain: int, bits: int) -> int:
    return ((bits & 0xF) << 8) | (gain & 0xFF)


def table_read_value(written: int) -> int:
    """A table read returns the written entry with bits 15:12 cleared."""
    return written & 0x0FFF


# ----------------------------------------------------------------------------
# Status words
# ----------------------------------------------------------------------------

def status_word(address: int, status: Dict[str, List[int]]) -> int:
    """Read value of a core-side status register.

    status holds per-band lists ('threshold', 'drops', 'underruns',
    'short_errors', 'long_errors') and single values ('frame_count',
    'level_min', 'level_max', 'strobe_count').
    """
    if address == 0x140:
        return status["frame_count"] & 0xFFFF
    if address == 0x144:
        return ((status["level_min"] & 0x1F) | ((status["level_max"] & 0x1F) << 8)
                | ((status["strobe_count"] & 0xFF) << 16))
    band, offset = divmod(address - STATUS_BASE, 0x10)
    if offset == 0:
        return status["threshold"][band] & 0x7FFF
    if offset == 4:
        return status["drops"][band] & 0xFFFF
    if offset == 8:
        return status["underruns"][band] & 0xFFFF
    return (status["short_errors"][band] & 0xFF) | ((status["long_errors"][band] & 0xFF) << 8)


def crossing_request(address: int, write: bool) -> Tuple[int, int]:
    """Operation and held address that a core-side access sends across."""
    held = (address >> 2) & 0x7FF
    if region(address) == "table":
        return (OP_TABLE_WRITE if write else OP_TABLE_READ), held
    return OP_STATUS_READ, held
