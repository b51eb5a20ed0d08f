# Cycle-exact telemetry of the four bands behind the top
import pathlib

import numpy as np

from . import channelizer
from . import demod_dsp
from . import level
from . import stimulus
from .byte_packer import BytePacker
from .deskew_fifo import DeskewFifo
from .frame_sync import FrameSync

# Latencies from the stream cycle in which a word is on smp_* to the cycle in which the band's
# port registers show it. A check word is captured at the next edge n, the parser loads its first
# write at n+2, one more write per cycle, and the partition samples it at n+3. A sample is captured
# at n and the channelizer loads sb_* at n+6 for sample 4m+3, as measured once in simulation at the
# partition's pins (the channelizer's pipeline table gives n+5), so the partition samples them at n+7.
SAMPLE_LATENCY = 8
CONFIG_LATENCY = 4

TRACE_MAGIC = 0xCD3A0002


class BandModel:
    """One partition as seen at its status port: demodulator, frame sync, packer and FIFO writer."""

    def __init__(self, taps):
        self.taps = taps
        self.band = demod_dsp.DemodBand(taps)
        self.sync = FrameSync()
        self.packer = BytePacker()
        self.fifo = DeskewFifo()
        self.markers = 0
        self.restart_seen = 0
        self.lock_losses = []

    def tick(self, write=None, sample=None):
        """Advance one clock with the write and the sample that the port registers hold in this cycle."""
        regs = self.band.regs
        restart = regs.band_restart
        frame_bytes = regs.frame_bytes

        # drop a sample in the cycle after the restart, as the delayed copy at the port does
        if self.restart_seen:
            sample = None
        self.restart_seen = restart
        sym_valid, dibit, _, _ = self.band.chain.outputs()
        marker_written = self.fifo.marker_written
        self.band.tick(1 if write else 0, write[0] if write else 0, write[1] if write else 0,
                       1 if sample else 0, sample[0] if sample else 0, sample[1] if sample else 0)
        self.fifo.step(restart, self.packer.word_valid, self.packer.word, self.packer.word_mark)
        self.packer.step(self.sync.dibit_valid, self.sync.dibit, self.sync.marker, restart)
        locked = self.sync.frm_lock
        self.sync.step(sym_valid, dibit, restart, frame_bytes)

        # note the packer slot that the dropped dibit of a lost lock would have taken
        if locked and not self.sync.frm_lock and not restart:
            self.lock_losses.append(self.packer.position)
        if restart:
            self.markers = 0
        elif marker_written:
            self.markers = (self.markers + 1) & 0xFFFF

    def status(self, address):
        """The status register that st_addr selects, as the partition loads it into st_data."""
        chain = self.band.chain
        if address == 0:
            return (self.sync.frm_lock << 2) | (chain.lock.car_lock << 1) | chain.lock.tim_lock
        if address in (1, 2, 3):
            return chain.telemetry()[address - 1]
        if address == 4:
            return self.markers
        if address == 5:
            return self.fifo.wr_addr
        if address == 8:
            return self.band.regs.frame_bytes
        if address == 9:
            return self.taps
        return 0


def stream_entries(samples, packets):
    """Stream of one word per cycle: configuration packets at their cycles, samples in between.

    packets is a list of (cycle, words). Returns the entries, the stream cycle of each sample and
    the stream cycle of each packet's check word.
    """
    entries = []
    sample_cycles = []
    check_cycles = []
    pending = sorted(packets)
    cursor = 0
    while cursor < len(samples):
        if pending and len(entries) >= pending[0][0]:
            _, words = pending.pop(0)
            for word in words:
                entries.append(stimulus.KIND_CONFIG << 24 | word)
            check_cycles.append(len(entries) - 1)
            continue
        sample_cycles.append(len(entries))
        entries.append(stimulus.KIND_SAMPLE << 24 | int(samples[cursor]))
        cursor += 1
    return entries, sample_cycles, check_cycles


def band_writes(words):
    """Band writes of one packet as (word index, band mask, address, value), in order.

    A word past address 0xFF writes nothing but still takes its cycle in the parser.
    """
    header = words[0]
    target = (header >> 16) & 0xF
    first = (header >> 8) & 0xFF
    if target == level.TARGET_TOP:
        return []
    mask = 0xF if target == level.TARGET_ALL_BANDS else 1 << target
    return [(index, mask, first + index, value & 0xFFFF) for index, value in enumerate(words[1:-1])
            if first + index <= 0xFF]


def telemetry_address(words):
    """Status address of a telemetry request packet, else None."""
    header = words[0]
    if (header >> 16) & 0xF != level.TARGET_TOP or (header >> 8) & 0xFF != level.TOP_COMMAND:
        return None
    value = words[1]
    return (value >> 8) & 0xF if value & 4 else None


def trace(samples, packets, taps, extra_cycles=400, progress=True):
    """Entries of the stream, and per cycle the requested status register of every band.

    Entry T of the trace holds the status address of the latest telemetry request whose check word
    was on the pins by stream cycle T, and that register of bands 0 to 3 as the partitions select it
    in cycle T, counted in the same frame as the stream.
    """
    entries, sample_cycles, check_cycles = stream_entries(samples, packets)
    complex_samples = [complex(stimulus.signed(int(v) >> 12, 12), stimulus.signed(int(v), 12)) for v in samples]
    outputs = channelizer.run(complex_samples)
    sb_events = {}
    for m, bands in enumerate(outputs):
        sb_events[sample_cycles[4 * m + 3] + SAMPLE_LATENCY] = bands
    write_events = {}
    requests = {}
    for (_, words), check in zip(sorted(packets), check_cycles):
        for index, mask, address, value in band_writes(words):
            tick = check + CONFIG_LATENCY + index
            if tick in write_events:
                raise ValueError(f"two packets write at tick {tick}; space the packets further apart")
            write_events[tick] = (mask, address, value)
        address = telemetry_address(words)
        if address is not None:
            requests[check] = address
    models = [BandModel(taps) for _ in range(4)]
    address = 0
    values = []
    total = len(entries) + extra_cycles
    for tick in range(total):
        if tick in requests:
            address = requests[tick]
        row = address
        for k, model in enumerate(models):
            row = (row << 16) | (model.status(address) & 0xFFFF)
        values.append(row)
        write = write_events.get(tick)
        bands = sb_events.get(tick)
        for k, model in enumerate(models):
            band_write = (write[1], write[2]) if write and write[0] >> k & 1 else None
            model.tick(band_write, bands[k] if bands else None)
        if progress and tick % 10000 == 0:
            print(f"  top trace: cycle {tick} of {total}", flush=True)
    return entries, values, models


def write_trace(path, name, values):
    """Trace file: parameters, then one entry of 17 hex digits per cycle."""
    params = [TRACE_MAGIC, len(values)] + [0] * (stimulus.PARAM_COUNT - 2)
    with open(path, "w") as handle:
        handle.write(stimulus.header(name, True))
        handle.write("\n".join(f"{value:017x}" for value in params + values))
        handle.write("\n")
    print(f"wrote {pathlib.Path(path).name} ({len(values)} cycles)")
