# ============================================================================
# top.py : whole-block reference model, payload to converter
# ============================================================================

from dataclasses import dataclass, field
from typing import Dict, List, Optional

from . import bank, buffer, frontend, ifft, loop

BANDS = 4
SIZE_POINTS = (64, 128, 256, 512)


@dataclass
class BandConfig:
    enable: bool = False
    size: int = 3
    cp: int = 0
    threshold: int = loop.THRESHOLD_MAX
    margin: int = 0


@dataclass
class BlockConfig:
    bands: List[BandConfig] = field(default_factory=lambda: [BandConfig() for _ in range(BANDS)])
    frame_length: int = 1024
    final_clip: int = 8191
    step: int = 16
    minimum: int = 256
    loop_enable: bool = False

    def loop_config(self):
        return loop.LoopConfig(
            thresholds=[band.threshold for band in self.bands],
            margins=[band.margin for band in self.bands],
            frame_length=self.frame_length,
            final_clip=self.final_clip,
            step=self.step,
            minimum=self.minimum,
            loop_enable=self.loop_enable,
        )

    def enable_mask(self):
        return sum(1 << b for b, band in enumerate(self.bands) if band.enable)


@dataclass
class Result:
    pairs: List[tuple]
    samples: List[int]
    band_symbols: List[int]
    band_lengths: List[int]
    symbol_lengths: List[List[int]]
    counters: Dict[str, List[int]]
    transmission: Optional[loop.Transmission] = None


# ----------------------------------------------------------------------------
# Front end and IFFT
# ----------------------------------------------------------------------------

def map_symbols(payload, table, configs):
    """Symbols that reach the IFFT, each mapped with the configuration in
    force when it starts.

    payload  list of (byte, band, sos)
    configs  one BlockConfig per symbol of the payload, or a single one
    """
    split = frontend.split_symbols(payload)
    if isinstance(configs, BlockConfig):
        configs = [configs] * len(split)
    mapped = []
    counters = {"drops": [0] * BANDS, "short": [0] * BANDS, "long": [0] * BANDS}
    for (band, data), config in zip(split, configs):
        items = [(byte, band, int(position == 0)) for position, byte in enumerate(data)]
        symbols, found = frontend.run_front_end(
            items, table,
            [int(b.enable) for b in config.bands],
            [b.size for b in config.bands],
            [b.cp for b in config.bands])
        mapped.extend(symbols)
        for name in counters:
            for b in range(BANDS):
                counters[name][b] += found[name][b]
    for b in range(BANDS):
        counters["drops"][b] = min(counters["drops"][b], 0xFFFF)
        counters["short"][b] = min(counters["short"][b], 0xFF)
        counters["long"][b] = min(counters["long"][b], 0xFF)
    return mapped, counters


def transform(symbol):
    points = SIZE_POINTS[symbol["size"]]
    return ifft.ifft_symbol(symbol["points"], points)


# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------

def run(payload, table, configs, tail=0, syncs=(), played=None, taps=bank.FILTER_TAPS):
    """Converter pairs from the first dac_valid on.

    Every enabled band starts with its first symbol in the same div4 cycle,
    and plays its symbols back to back. A band that runs out sends zeros,
    which the output matches only when the band receives no later symbol.
    tail adds that many div4 cycles after the longest band. played limits a
    band to its first symbols, for a band stopped by a disable; the symbols
    after them pass the IFFT but are never played.
    """
    last = configs if isinstance(configs, BlockConfig) else configs[-1]
    mapped, counters = map_symbols(payload, table, configs)

    per_band = [[] for _ in range(BANDS)]
    for symbol in mapped:
        per_band[symbol["band"]].append((symbol["size"], symbol["cp"], transform(symbol)))
    for band, count in (played or {}).items():
        per_band[band] = per_band[band][:count]

    streams = [buffer.play(symbols) for symbols in per_band]
    length = max(len(stream) for stream in streams) + tail
    streams = [stream + [(0, 0)] * (length - len(stream)) for stream in streams]
    playing = [last.enable_mask()] * length

    transmission = loop.transmit(streams, last.loop_config(), syncs=syncs, playing=playing, taps=taps)
    samples = transmission.samples
    pairs = [(samples[2 * i], samples[2 * i + 1]) for i in range(len(samples) // 2)]
    return Result(
        pairs=pairs,
        samples=samples,
        band_symbols=[len(symbols) for symbols in per_band],
        band_lengths=[len(buffer.play(symbols)) for symbols in per_band],
        symbol_lengths=[[len(buffer.play([symbol])) for symbol in symbols] for symbols in per_band],
        counters=counters,
        transmission=transmission,
    )
