"""Bit-exact reference model of the cell acquisition engine ``acq_engine``.

The contract is the specification (arithmetic, configuration, schedule) and
the interface description (beats, packets, result words).  This model takes the input
beats of one run after a reset, in acceptance order, and returns the result
words in output order.

Timing abstraction
------------------
The model works in beat order, not in cycles.  A *position* b means "after
input beat b - 1 was accepted and before input beat b is": events between
beats happen at positions.

* An accepted start makes the engine busy at once (the next beat already sees
  it busy).
* A refused start loads its status word at position s + 1 (s = the start's
  beat index).
* An acquisition's words are loaded at position i + 1, i = the beat index of
  the data beat that completes acquisition sample w + (C-1)P + 127 + 527 (the
  last offset's processing trigger, specification, Schedule).  The real engine
  needs some processing and output latency on top; the model cannot know it,
  so the cases keep configuration packets out of that window (see
  ``IDLE_MARGIN_DATA_BEATS`` and ``strict``).
* Every word is accepted at the position where it is loaded, unless the
  caller holds it: ``held_until = {k: b}`` says that output word k (0-based
  index in the returned list) is still held while input beat b is accepted,
  and is accepted right after it (at position b + 1).  If word k is loaded
  only after beat b, the hold has no effect.
* The next word is loaded where the previous one is accepted.  After the last
  word of a start is accepted, a status word with the new dropped count
  follows if the count has grown since that word was loaded (and so on).
  The engine is idle again once the last such word is accepted.
* In cycles, a hold ``{k: b}`` accepts word k in the cycle after beat b is
  accepted, which is the cycle in which the engine decodes beat b.  If k is
  a last word, a packet of opcode 1 to 15 at b gives the further status word
  and a no-operation packet does not.
* Opcode 0 is the no-operation packet.  It is never counted and changes
  nothing, so it is never ambiguous either.

Command line::

    python3 model/acq_model.py BEATS.hex [--lanes N] [--hold K:B ...]

prints the result words as 16-digit hex, one a line.
"""

import argparse
import sys
from collections import deque

import numpy as np

try:
    from . import twiddles as _tw
except ImportError:  # run as a script or imported with model/ on sys.path
    import twiddles as _tw

# --------------------------------------------------------------------------
# Parameters and field layouts
# --------------------------------------------------------------------------

LANES_DEFAULT = 3
HYP_PER_LANE = 32
OFFSETS = 128
ROOTS = 3
SEGMENTS = 8
SEG_LEN = 64
REF_LEN = SEGMENTS * SEG_LEN          # 512
REF_PACKETS = REF_LEN * ROOTS // 4     # 384
BEST = 8
PHASES = 192

E_SAT = (1 << 21) - 1                  # saturated bin value
DROP_SAT = 0xFFFF

# samples after offset n that must be complete before offset n is processed
TRIGGER_LAG = 527

# Margins (in data beats) for the parts of the real timing the model cannot
# know.  A configuration packet or a hold inside one of these windows is
# ambiguous; ``strict=True`` rejects it.
#  * After the data beat that completes the last needed sample, a bench that
#    offers beats on every cycle can still push up to 4 * (1024 + 16 - 528)
#    = 2048 data beats while the last offset is pending (history store of
#    1,024 samples plus the 16-sample write buffer), and then one beat per
#    cycle during the lane, sorter and output latency (bounded here by 1,024
#    cycles).
RUN_AHEAD_DATA_BEATS = 4 * (1024 + 16 - 528)
OUTPUT_LATENCY_BOUND = 1024
IDLE_MARGIN_DATA_BEATS = RUN_AHEAD_DATA_BEATS + OUTPUT_LATENCY_BOUND   # 3072
#  * A status word (refusal, or the word after a held word is accepted) is
#    loaded a few cycles after its cause; 64 data beats cover that.
SHORT_MARGIN_DATA_BEATS = 64

# configuration packets
MARK = 0x800
OP_WINDOW, OP_GRID, OP_ACCUM, OP_REF_BEGIN, OP_REF_DATA, OP_START = 1, 2, 3, 4, 5, 6
OP_THRESHOLD = 7
OP_NONE = 0

# reset values
RESET_W, RESET_M0, RESET_C, RESET_P = 0, -64, 1, 128
RESET_T = 0

# result word bits
BIT_STATUS, BIT_REFUSED, BIT_SATURATED = 63, 62, 61
BIT_DETECTED = 18           # result words; bit 18 of a status word is REASON_PERIOD
SH_RANK, SH_ENERGY, SH_OFFSET, SH_FREQ, SH_ROOT = 58, 37, 30, 21, 19
REASON_PERIOD = 1 << 18     # pass period under 128
REASON_COUNT = 1 << 17      # pass count 0
REASON_REF = 1 << 16        # reference load not complete

TW_RE = np.array(_tw.TW_RE, dtype=np.int64)
TW_IM = np.array(_tw.TW_IM, dtype=np.int64)


def sext(v, bits):
    """Two's complement value of the low ``bits`` bits of v."""
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


# --------------------------------------------------------------------------
# Beats
# --------------------------------------------------------------------------

def is_config(beat):
    return (beat >> 36) & 0xFFF == MARK


def data_beat(a0i, a0q, a1i, a1q):
    """48-bit data beat from four 12-bit samples (a0i must not be -2048)."""
    return (((a0i & 0xFFF) << 36) | ((a0q & 0xFFF) << 24)
            | ((a1i & 0xFFF) << 12) | (a1q & 0xFFF))


def config_beat(opcode, payload=0):
    return (MARK << 36) | ((opcode & 0xF) << 32) | (payload & 0xFFFFFFFF)


def window_packet(w):
    return config_beat(OP_WINDOW, w & 0xFFFF)


def grid_packet(m0):
    return config_beat(OP_GRID, m0 & 0xFF)


def accum_packet(count, period):
    return config_beat(OP_ACCUM, ((period & 0xFFFF) << 16) | (count & 0xFF))


def ref_begin_packet():
    return config_beat(OP_REF_BEGIN)


def ref_data_packet(samples):
    """samples: four (I, Q) pairs, each part -8..7, first sample first."""
    payload = 0
    for i, q in samples:
        payload = (payload << 8) | ((i & 0xF) << 4) | (q & 0xF)
    return config_beat(OP_REF_DATA, payload)


def start_packet():
    return config_beat(OP_START)


def threshold_packet(threshold):
    return config_beat(OP_THRESHOLD, threshold & E_SAT)


def no_operation_packet(payload=0):
    return config_beat(OP_NONE, payload)


def reference_load(ref_i, ref_q):
    """Begin packet plus 384 data packets for refs of shape (3, 512)."""
    ri = np.asarray(ref_i).reshape(-1)
    rq = np.asarray(ref_q).reshape(-1)
    beats = [ref_begin_packet()]
    for k in range(0, ri.size, 4):
        beats.append(ref_data_packet([(int(ri[k + j]), int(rq[k + j]))
                                      for j in range(4)]))
    return beats


# --------------------------------------------------------------------------
# Front end
# --------------------------------------------------------------------------

def halfband_decimate(v):
    """out[j] = -v[2j-5] + 9 v[2j-3] + 16 v[2j-2] + 9 v[2j-1] - v[2j+1],
    v[t] = 0 for t < 0, for every j whose newest input 2j+1 exists."""
    v = np.asarray(v, dtype=np.int64)
    n_out = v.size // 2
    vp = np.concatenate([np.zeros(5, dtype=np.int64), v])   # vp[t+5] = v[t]
    j2 = 2 * np.arange(n_out)
    return (-vp[j2] + 9 * vp[j2 + 2] + 16 * vp[j2 + 3] + 9 * vp[j2 + 4]
            - vp[j2 + 6])


def frontend(x):
    """Decimated 8-bit samples d[u] of one channel from its data-beat values
    x[t], t = 0 .. T-1 counted from reset; returns the T // 4 complete ones."""
    y2 = halfband_decimate(halfband_decimate(x))
    return np.clip((y2 + 8192) >> 14, -128, 127)


def split_channels(data_beats):
    """(4, T) array: antenna 0 I, antenna 0 Q, antenna 1 I, antenna 1 Q."""
    b = np.asarray(data_beats, dtype=np.int64).reshape(-1)
    ch = np.stack([(b >> 36) & 0xFFF, (b >> 24) & 0xFFF,
                   (b >> 12) & 0xFFF, b & 0xFFF])
    return np.where(ch >= 0x800, ch - 0x1000, ch)


def decimated_samples(data_beats):
    """(xi, xq), each (2 antennas, U) int64, U = number of complete samples."""
    ch = split_channels(data_beats)
    d = np.stack([frontend(c) for c in ch])
    return d[[0, 2]], d[[1, 3]]


def first_sample(p):
    """u0 = smallest u with 4u + 3 >= p (p data beats before the start).

    This is p // 4: a start after 4k .. 4k + 3 data beats begins at sample k.
    """
    return max(0, -(-(p - 3) // 4))


# --------------------------------------------------------------------------
# Correlator, rotation, energy
# --------------------------------------------------------------------------

def partials(xi, xq, ref_i, ref_q, base, n_offsets=OFFSETS):
    """P[a][r][k] for offsets n = base .. base + n_offsets - 1.

    xi, xq: (2, N) acquisition samples; ref_i, ref_q: (3, 512).
    Returns (pi, pq), each (n_offsets, 2, 3, 8), saturated to -256..255.
    """
    span = n_offsets - 1 + REF_LEN
    wi = np.lib.stride_tricks.sliding_window_view(xi[:, base:base + span], REF_LEN, axis=1)
    wq = np.lib.stride_tricks.sliding_window_view(xq[:, base:base + span], REF_LEN, axis=1)
    wi = wi.reshape(2, n_offsets, SEGMENTS, SEG_LEN)
    wq = wq.reshape(2, n_offsets, SEGMENTS, SEG_LEN)
    ri = np.asarray(ref_i, dtype=np.int64).reshape(ROOTS, SEGMENTS, SEG_LEN)
    rq = np.asarray(ref_q, dtype=np.int64).reshape(ROOTS, SEGMENTS, SEG_LEN)
    ein = "aoki,rki->oark"
    s_re = np.einsum(ein, wi, ri) + np.einsum(ein, wq, rq)
    s_im = np.einsum(ein, wq, ri) - np.einsum(ein, wi, rq)
    return (np.clip(s_re >> 8, -512, 511), np.clip(s_im >> 8, -512, 511))


def twiddles_for(m0, n_hyp):
    """(tw_re, tw_im), each (n_hyp, 8): tw[(m k) mod 192], m = m0 + h."""
    m = m0 + np.arange(n_hyp, dtype=np.int64)
    q = (m[:, None] * np.arange(SEGMENTS, dtype=np.int64)[None, :]) % PHASES
    return TW_RE[q], TW_IM[q]


def energies(p_re, p_im, tw_re, tw_im):
    """E[a] for every bin: input partials (O, 2, 3, 8), twiddles (H, 8);
    returns (O, 2, 3, H)."""
    ein = "oark,hk->oarh"
    r_re = np.einsum(ein, p_re, tw_re) - np.einsum(ein, p_im, tw_im)
    r_im = np.einsum(ein, p_re, tw_im) + np.einsum(ein, p_im, tw_re)
    r_re >>= 3
    r_im >>= 3
    return np.minimum((r_re * r_re + r_im * r_im) >> 12, 65535)


def acquisition_bins(xi, xq, ref_i, ref_q, w, m0, count, period,
                     lanes=LANES_DEFAULT):
    """Bins B[o, h, r] (int64, saturated to 2^21 - 1) of one acquisition.

    xi, xq: (2, N) acquisition samples xa[s] (s = 0 is the start's sample 0).
    """
    n_hyp = HYP_PER_LANE * lanes
    tw_re, tw_im = twiddles_for(m0, n_hyp)
    acc = np.zeros((OFFSETS, ROOTS, n_hyp), dtype=np.int64)
    for p in range(count):
        p_re, p_im = partials(xi, xq, ref_i, ref_q, w + p * period)
        acc += energies(p_re, p_im, tw_re, tw_im).sum(axis=1)
        # adding with 21-bit saturation is the same as clamping at the end,
        # but clamping per pass keeps the sum bounded as the hardware does
        np.minimum(acc, E_SAT, out=acc)
    return acc.transpose(0, 2, 1).copy()     # (O, H, R)


def rank_bins(bins, n_best=BEST):
    """The n_best best bins as (energy, o, h, r), best first.

    Larger energy first; ties by smaller o, then smaller h, then smaller r.
    In C order of (o, h, r) the flat index is already that tie order.
    """
    flat = bins.reshape(-1)
    idx = np.arange(flat.size)
    order = np.lexsort((idx, -flat))[:n_best]
    _, n_hyp, n_roots = bins.shape
    out = []
    for f in order:
        o, rest = divmod(int(f), n_hyp * n_roots)
        h, r = divmod(rest, n_roots)
        out.append((int(flat[f]), o, h, r))
    return out


# --------------------------------------------------------------------------
# Result words
# --------------------------------------------------------------------------

def result_word(rank, energy, o, m, r, dropped=0, threshold=0):
    word = ((rank & 7) << SH_RANK) | ((energy & E_SAT) << SH_ENERGY) \
        | ((o & 0x7F) << SH_OFFSET) | ((m & 0x1FF) << SH_FREQ) \
        | ((r & 3) << SH_ROOT) | (dropped & 0xFFFF)
    if energy == E_SAT:
        word |= 1 << BIT_SATURATED
    if threshold and energy >= threshold:
        word |= 1 << BIT_DETECTED
    return word


def status_word(dropped=0, refused=False, reasons=0):
    word = (1 << BIT_STATUS) | (reasons & (REASON_PERIOD | REASON_COUNT | REASON_REF)) \
        | (dropped & 0xFFFF)
    if refused:
        word |= 1 << BIT_REFUSED
    return word


def decode_word(word):
    """Fields of a result word as a dict (for reports and tests)."""
    status = (word >> 63) & 1
    return {
        "status": status,
        "refused": (word >> 62) & 1,
        "saturated": (word >> 61) & 1,
        "rank": (word >> 58) & 7,
        "energy": (word >> 37) & E_SAT,
        "offset": (word >> 30) & 0x7F,
        "freq": sext(word >> 21, 9),
        "root": (word >> 19) & 3,
        "detected": 0 if status else (word >> BIT_DETECTED) & 1,
        "reasons": (word >> 16) & 7,
        "dropped": word & 0xFFFF,
    }


# --------------------------------------------------------------------------
# Engine (beat-order control model)
# --------------------------------------------------------------------------

class AmbiguousCase(ValueError):
    """A configuration packet or a hold falls where the real latency decides."""


class _Word:
    __slots__ = ("template", "word", "load_pos", "accept_pos", "index")


def run_model(beats, lanes=LANES_DEFAULT, held_until=None, strict=False,
              details=False):
    """Result words (64-bit ints) for the input beats of one run after reset.

    beats:       48-bit input beats in acceptance order.
    lanes:       LANES (2 to 4); H = 32 LANES hypotheses.
    held_until:  {k: b}: output word k is still held while input beat b is
                 accepted and is accepted right after it.  Words not listed are
                 accepted as soon as they are loaded.
    strict:      raise AmbiguousCase if a configuration packet or a hold beat
                 falls inside a window where the unknown latency of the real
                 engine could change the outcome (see the module docstring).
    details:     also return a dict with per-start information (for the case
                 generator's checks).
    """
    beats = [int(b) & ((1 << 48) - 1) for b in beats]
    held_until = dict(held_until or {})

    cfg = np.array([is_config(b) for b in beats], dtype=bool)
    data_idx = np.flatnonzero(~cfg)                   # beat index of data beat t
    # data beats accepted before beat i
    data_before = np.concatenate([[0], np.cumsum(~cfg)])
    xi_all, xq_all = decimated_samples(np.asarray(beats, dtype=np.int64)[~cfg])
    n_samples = xi_all.shape[1]

    # registers
    w, m0, count_c, period = RESET_W, RESET_M0, RESET_C, RESET_P
    threshold = RESET_T
    ref_count, ref_dropped = 0, False
    ref_i = np.zeros((ROOTS, REF_LEN), dtype=np.int64)
    ref_q = np.zeros((ROOTS, REF_LEN), dtype=np.int64)

    busy = False
    dropped = 0
    out = []                 # _Word in output order
    pending = deque()        # templates waiting to be loaded
    pending_pos = None       # position where the first pending word may load
    current = None           # loaded, not yet accepted
    last_load_count = 0
    job_end_beat = {}        # completion beat index -> pending job
    starts = []              # per-start info for details
    # windows where the real latency decides: (first beat index, length in
    # data beats, reason); a config beat j >= first with
    # data_before[j] < data_before[first] + length is ambiguous
    uncertain = []
    end = len(beats)

    def load(template, pos):
        nonlocal current, last_load_count
        wd = _Word()
        wd.template = template
        wd.word = template | (dropped & 0xFFFF)
        wd.load_pos = pos
        wd.index = len(out)
        hb = held_until.get(wd.index)
        # a hold past the last beat ends with the input (the bench drains)
        wd.accept_pos = pos if hb is None else min(max(pos, hb + 1), end)
        out.append(wd)
        current = wd
        last_load_count = dropped

    def settle(pos):
        """Run the output events at position pos (all beats < pos done)."""
        nonlocal current, pending_pos, busy
        while True:
            if current is None and pending and pending_pos is not None \
                    and pending_pos <= pos:
                load(pending.popleft(), pos)
                continue
            if current is not None and current.accept_pos <= pos:
                acc = current.accept_pos
                was_held = acc > current.load_pos
                current = None
                if was_held:
                    uncertain.append((acc, SHORT_MARGIN_DATA_BEATS,
                                      "word after held word %d" % (len(out) - 1)))
                if pending:
                    pending_pos = acc
                    continue
                if dropped != last_load_count:
                    pending.append(status_word())
                    pending_pos = acc
                    continue
                busy = False
                pending_pos = None
                continue
            break

    for i, beat in enumerate(beats):
        settle(i)
        if not cfg[i]:
            job = job_end_beat.pop(i, None)
            if job is not None:
                pending.extend(job)
                pending_pos = i + 1
            continue
        opcode = (beat >> 32) & 0xF
        payload = beat & 0xFFFFFFFF
        if opcode == OP_NONE:
            continue
        if busy:
            dropped = min(dropped + 1, DROP_SAT)
            if opcode == OP_REF_DATA:
                ref_dropped = True
            continue
        if opcode == OP_WINDOW:
            w = payload & 0xFFFF
        elif opcode == OP_GRID:
            m0 = sext(payload, 8)
        elif opcode == OP_ACCUM:
            count_c = payload & 0xFF
            period = (payload >> 16) & 0xFFFF
        elif opcode == OP_THRESHOLD:
            threshold = payload & E_SAT
        elif opcode == OP_REF_BEGIN:
            ref_count, ref_dropped = 0, False
        elif opcode == OP_REF_DATA:
            if ref_count < REF_PACKETS:
                for j in range(4):
                    pos = 4 * ref_count + j
                    byte = (payload >> (24 - 8 * j)) & 0xFF
                    ref_i[pos // REF_LEN, pos % REF_LEN] = sext(byte >> 4, 4)
                    ref_q[pos // REF_LEN, pos % REF_LEN] = sext(byte, 4)
            ref_count = min(ref_count + 1, REF_PACKETS + 1)
        elif opcode == OP_START:
            busy = True
            dropped = 0
            reasons = 0
            if not (ref_count == REF_PACKETS and not ref_dropped):
                reasons |= REASON_REF
            if count_c == 0:
                reasons |= REASON_COUNT
            if period < 128:
                reasons |= REASON_PERIOD
            info = {"beat": i, "p": int(data_before[i]), "w": w, "m0": m0,
                    "C": count_c, "P": period, "T": threshold, "reasons": reasons}
            starts.append(info)
            if reasons:
                pending.append(status_word(refused=True, reasons=reasons))
                pending_pos = i + 1
                uncertain.append((i + 1, SHORT_MARGIN_DATA_BEATS,
                                  "refused start at beat %d" % i))
                continue
            p = int(data_before[i])
            u0 = first_sample(p)
            n_last = w + (count_c - 1) * period + OFFSETS - 1
            t_end = 4 * (u0 + n_last + TRIGGER_LAG) + 3
            info.update(u0=u0, t_end=t_end)
            if t_end < data_idx.size and u0 + n_last + REF_LEN <= n_samples:
                xi = xi_all[:, u0:]
                xq = xq_all[:, u0:]
                bins = acquisition_bins(xi, xq, ref_i, ref_q, w, m0, count_c,
                                        period, lanes)
                best = rank_bins(bins)
                info["best"] = best
                info["bins"] = bins if details else None
                end_beat = int(data_idx[t_end])
                info["end_beat"] = end_beat
                job_end_beat[end_beat] = [
                    result_word(rank, e, o, m0 + h, r, threshold=threshold)
                    for rank, (e, o, h, r) in enumerate(best)]
                uncertain.append((end_beat + 1, IDLE_MARGIN_DATA_BEATS,
                                  "end of the run started at beat %d" % i))
            else:
                info["end_beat"] = None      # never completes in this input
        # other opcodes: ignored while idle

    # after the last beat everything still pending drains (holds past the
    # end were cut to the end) and the count cannot grow any more
    settle(end)

    if strict:
        problems = []
        counted = [i for i in np.flatnonzero(cfg)
                   if (beats[i] >> 32) & 0xF != OP_NONE]
        cfg_beats = np.array(counted, dtype=np.int64)
        for first, span, why in uncertain:
            if first >= end:
                continue
            limit = data_before[first] + span
            sel = (cfg_beats >= first) & (data_before[cfg_beats] < limit)
            for b in cfg_beats[sel]:
                problems.append("config beat %d within %d data beats after the %s"
                                % (b, span, why))
            for k, hb in held_until.items():
                if first <= hb < end and data_before[hb] < limit:
                    problems.append("hold of word %d until beat %d within %d data "
                                    "beats after the %s" % (k, hb, span, why))
        if problems:
            raise AmbiguousCase("; ".join(problems[:10]))

    words = [wd.word for wd in out]
    if details:
        return words, {"starts": starts, "out": out, "n_samples": n_samples,
                       "data_beats": int(data_idx.size)}
    return words


# --------------------------------------------------------------------------
# Files
# --------------------------------------------------------------------------

def read_hex(path):
    """Values of a $readmemh-style file (// comments and blank lines skipped)."""
    vals = []
    with open(path) as f:
        for line in f:
            line = line.split("//", 1)[0].strip()
            if line:
                vals.extend(int(tok, 16) for tok in line.split())
    return vals


def main(argv=None):
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("beats", help="beats file, one 12-digit hex beat a line")
    ap.add_argument("--lanes", type=int, default=LANES_DEFAULT)
    ap.add_argument("--hold", action="append", default=[], metavar="K:B",
                    help="output word K is held until input beat B is accepted")
    args = ap.parse_args(argv)
    held = {}
    for h in args.hold:
        k, b = h.split(":")
        held[int(k, 0)] = int(b, 0)
    for wd in run_model(read_hex(args.beats), args.lanes, held):
        print("%016x" % wd)


if __name__ == "__main__":
    sys.exit(main())
