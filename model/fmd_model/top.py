"""Whole-chain model: channelizer, station schedule, demodulators and the output stream.

The bin buffer keeps eight blocks, and after block j = m mod 8 the six stations of group j each
take a burst of eight bins (frames m-7 .. m, frames before 0 read zero). Every unit model works
on whole rows of a station's samples in burst order, so we gather each station's bins into one
row, run the units once over all 48 rows, and then interleave the results into the order in
which fmd_out sends them.
"""

import numpy as np

from . import channelizer, disc, rds, stereo

STATIONS = 48
GROUPS = 8
GROUP_STATIONS = STATIONS // GROUPS
BURST = 8
FRAME_SAMPLES = 32

KIND_AUDIO = 0
KIND_RDS = 1


def default_gains():
    return {
        "disc_kp": disc.DEFAULT_KP,
        "disc_ki": disc.DEFAULT_KI,
        "pilot_kp": stereo.DEFAULT_PILOT_KP,
        "pilot_ki": stereo.DEFAULT_PILOT_KI,
        "pilot_threshold": stereo.DEFAULT_PILOT_THRESHOLD,
        "rds_costas": rds.DEFAULT_COSTAS,
        "rds_timing": rds.DEFAULT_TIMING,
    }


def station_entry(bin_index, enable, deemph75):
    """STATION register value: [5:0] bin, [8] enable, [9] de-emphasis 75 us."""
    return (bin_index & 0x3F) | (int(bool(enable)) << 8) | (int(bool(deemph75)) << 9)


def audio_word(station, left, right):
    return (KIND_AUDIO << 38) | (station << 32) | ((int(left) & 0xFFFF) << 16) | (int(right) & 0xFFFF)


def rds_word(station, offset, block):
    return (KIND_RDS << 38) | (station << 32) | ((int(offset) & 0x7) << 16) | (int(block) & 0xFFFF)


def group_of(station):
    return station // GROUP_STATIONS


def burst_frame(station, burst):
    """Frame whose block_done starts this burst."""
    return group_of(station) + GROUPS * burst


def bursts_done(station, frames):
    """Bursts whose newest frame exists."""
    group = group_of(station)
    return 0 if frames <= group else (frames - 1 - group) // GROUPS + 1


def _table_array(table):
    table = np.asarray(table, dtype=np.int64)
    if table.shape != (STATIONS, 3):
        raise ValueError("station table must hold 48 entries of (bin, enable, deemph75)")
    if np.any((table[:, 0] < 0) | (table[:, 0] > 63)):
        raise ValueError("bin out of range")
    return table


def schedule(frames, table, retune=None):
    """Per station and burst: bin, enable, deemph75 and the fresh flag.

    A retune (F, table) is applied at block_done of frame F, so bursts starting at frame F or
    later use it, and a station whose bin changed restarts from zero state at that burst.
    """
    table = _table_array(table)
    bursts = -(-frames // GROUPS)
    first_frame = np.array([[burst_frame(s, n) for n in range(bursts)] for s in range(STATIONS)])
    entry = np.broadcast_to(table[:, None, :], (STATIONS, bursts, 3)).copy()
    fresh = np.zeros((STATIONS, bursts), dtype=bool)
    if retune is not None:
        frame, new_table = retune
        new_table = _table_array(new_table)
        later = first_frame >= frame
        entry[later] = np.broadcast_to(new_table[:, None, :], (STATIONS, bursts, 3))[later]
        moved = new_table[:, 0] != table[:, 0]
        first_later = np.argmax(later, axis=1)
        has_later = later.any(axis=1)
        for s in np.flatnonzero(moved & has_later):
            fresh[s, first_later[s]] = True
    return {
        "bin": entry[:, :, 0],
        "enable": entry[:, :, 1].astype(bool),
        "deemph75": entry[:, :, 2].astype(bool),
        "fresh": fresh,
        "frame": first_frame,
    }


def gather(bins_re, bins_im, plan):
    """Each station's bins in burst order, shaped (stations, 8 x bursts)."""
    frames = bins_re.shape[0]
    bursts = plan["bin"].shape[1]

    # seven zero frames ahead, so that padded frame g + 8n is frame g - 7 + 8n
    padded = 7 + GROUPS * bursts + GROUPS
    pad_re = np.zeros((padded, 64), dtype=np.int64)
    pad_im = np.zeros((padded, 64), dtype=np.int64)
    pad_re[7:7 + frames] = bins_re
    pad_im[7:7 + frames] = bins_im

    z_re = np.zeros((STATIONS, BURST * bursts), dtype=np.int64)
    z_im = np.zeros((STATIONS, BURST * bursts), dtype=np.int64)
    for s in range(STATIONS):
        frame = group_of(s) + np.arange(BURST * bursts)
        column = np.repeat(plan["bin"][s], BURST)
        z_re[s] = pad_re[frame, column]
        z_im[s] = pad_im[frame, column]
    return z_re, z_im


def demodulate(bins_re, bins_im, table, gains=None, retune=None):
    """Run the station schedule and the demodulators over channelized bins (frames, 64)."""
    bins_re = np.asarray(bins_re, dtype=np.int64)
    bins_im = np.asarray(bins_im, dtype=np.int64)
    frames = bins_re.shape[0]
    gains = dict(default_gains(), **(gains or {}))
    plan = schedule(frames, table, retune)
    z_re, z_im = gather(bins_re, bins_im, plan)
    fresh = plan["fresh"] if plan["fresh"].any() else None

    mpx, disc_phase, disc_integ = disc.demodulate(z_re, z_im, gains["disc_kp"], gains["disc_ki"],
                                                  fresh=fresh, final=True)
    audio = stereo.decode(mpx, plan["deemph75"], gains["pilot_kp"], gains["pilot_ki"],
                          gains["pilot_threshold"], fresh=fresh)
    blocks, sync, rds_state = rds.decode(mpx, audio["seed_phase"], audio["pilot_present_per_sample"],
                                         gains["rds_costas"], gains["rds_timing"], fresh=fresh, final=True)
    return {
        "plan": plan,
        "frames": frames,
        "mpx": mpx,
        "left": np.asarray(audio["left"]),
        "right": np.asarray(audio["right"]),
        "pilot_bursts": np.asarray(audio["pilot_present"]).astype(bool),
        "blocks": blocks,
        "sync_bursts": np.asarray(sync).astype(bool),
        "final": {"disc_phase": disc_phase, "disc_integ": disc_integ, "stereo": audio["final"],
                  "rds": rds_state},
    }


def output_words(chain):
    """Output stream in order: frame by frame, the group's six stations, audio then RDS."""
    plan = chain["plan"]
    frames = chain["frames"]
    rds_at = [dict() for _ in range(STATIONS)]
    for s in range(STATIONS):
        for burst, offset, block in chain["blocks"][s]:
            if burst in rds_at[s]:
                raise ValueError(f"station {s} has two RDS blocks in burst {burst}")
            rds_at[s][int(burst)] = (int(offset), int(block))

    words = []
    for frame in range(frames):
        group = frame % GROUPS
        burst = frame // GROUPS
        for s in range(group * GROUP_STATIONS, (group + 1) * GROUP_STATIONS):
            if not plan["enable"][s, burst]:
                continue
            words.append(audio_word(s, chain["left"][s, burst], chain["right"][s, burst]))
            if burst in rds_at[s]:
                words.append(rds_word(s, *rds_at[s][burst]))
    return words


# state SRAMs by memory test ID, and the word of u_dec0 and u_dec1 that holds the de-emphasis
ID_LOOP0 = 10
ID_LOOP1 = 11
ID_DEC0 = 12
ID_DEC1 = 13
ID_DEC2 = 14
DEEMPH_WORD = 4


def _field(value, bits):
    return int(value) & ((1 << bits) - 1)


def memory_image(chain):
    """State words of every station after the last burst, in the testbench's read order.

    Returns (id, address, word) for every word of u_loop0, u_loop1 and u_dec2, then the
    de-emphasis word of every station in u_dec0 and in u_dec1. Unused words read 0 after
    the clear sequence. Needs a whole number of rounds of the eight groups.
    """
    if chain["frames"] % GROUPS:
        raise ValueError("the memory image needs a multiple of 8 frames")
    final = chain["final"]
    pilot = final["stereo"]
    loop0 = [0] * 64
    loop1 = [0] * 64
    dec2 = [0] * 256
    for s in range(STATIONS):
        loop0[s] = disc.state_word(final["disc_phase"][s], final["disc_integ"][s])
        loop1[s] = (_field(pilot["present"][s], 1) << 63 | _field(pilot["amplitude"][s], 21) << 42
                    | _field(pilot["freq"][s], 22) << 20 | _field(pilot["phase"][s], 20))
        for word, value in enumerate(rds.record_words(final["rds"], s)):
            dec2[rds.RECORD_WORDS * s + word] = value
    image = [(ID_LOOP0, address, word) for address, word in enumerate(loop0)]
    image += [(ID_LOOP1, address, word) for address, word in enumerate(loop1)]
    image += [(ID_DEC2, address, word) for address, word in enumerate(dec2)]
    for memory, name in ((ID_DEC0, "deemph_left"), (ID_DEC1, "deemph_right")):
        image += [(memory, 5 * s + DEEMPH_WORD, _field(pilot[name][s], 23)) for s in range(STATIONS)]
    return image


def final_flags(chain, name):
    """Per station, the flag its last finished burst reported (0 before the first burst)."""
    flags = []
    for s in range(STATIONS):
        done = bursts_done(s, chain["frames"])
        flags.append(int(chain[name][s, done - 1]) if done else 0)
    return flags


def flag_words(flags):
    """Register values for stations 0-31 and 32-47."""
    low = sum(bit << s for s, bit in enumerate(flags[:32]))
    high = sum(bit << (s - 32) for s, bit in enumerate(flags[32:], start=32))
    return low, high


def run(fe_re, fe_im, table, taps, gains=None, retune=None, coef_half=None):
    """Whole chain from front-end samples to output words.

    table: 48 entries (bin, enable, deemph75). retune: None or (F, table), applied at
    block_done of frame F. coef_half defaults to the channelizer's prototype for taps.
    """
    if coef_half is None:
        coef_half = channelizer.prototype(taps)
    fe_re = np.asarray(fe_re, dtype=np.int64)
    fe_im = np.asarray(fe_im, dtype=np.int64)
    frames = len(fe_re) // FRAME_SAMPLES
    fe_re = fe_re[:frames * FRAME_SAMPLES]
    fe_im = fe_im[:frames * FRAME_SAMPLES]

    bins_re, bins_im = channelizer.channelize(fe_re, fe_im, coef_half, taps)
    chain = demodulate(bins_re, bins_im, table, gains, retune)
    chain["words"] = output_words(chain)
    chain["pilot_present"] = final_flags(chain, "pilot_bursts")
    chain["rds_sync"] = final_flags(chain, "sync_bursts")
    return chain
