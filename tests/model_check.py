#!/usr/bin/env python3
# =============================================================================
# model_check.py  Frame marks, confirmation and service of the model
# =============================================================================

import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                "..", "model"))
import rubythroat_model as model  # noqa: E402

FRAME_LEN = 150
MISSED_WORD_END = 449

failures = []


def check(name, condition):
    if not condition:
        failures.append(name)
        print("FAIL  %s" % name)


def stream(frames, wrong_words=()):
    """Clean QPSK frames from phase 0. Every unique word that ends at a
    symbol in wrong_words has eight of its symbols turned to the opposite
    corner, 16 wrong signs, so that no threshold of 48 or more accepts it."""
    payload = model.Payload(FRAME_LEN, 0, frames * FRAME_LEN, 0,
                            np.random.default_rng(1))
    words = payload.words()
    for end in wrong_words:
        for n in range(end - 7, end + 1):
            i, q = model.unpack(words[n])
            words[n] = model.pack(-i, -q)
    return words, [int(flag) for flag in payload.frame_start]


def run(correlator, words, flags, first, last, service=None):
    """Steps symbols first to last - 1 and gives their frame start marks,
    with the service and confirmation after each symbol if asked."""
    marks = []
    for n in range(first, last):
        marks.append(correlator.step(words[n], flags[n])[2])
        if service is not None:
            service.append((model.in_service(correlator),
                            correlator.confirmed))
    return marks


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def missed_word():
    words, flags = stream(8, [MISSED_WORD_END])
    correlator = model.Correlator(FRAME_LEN, 0)
    service = []
    marks = run(correlator, words, flags, 0, len(words), service)

    starts = [n for n, mark in enumerate(marks) if mark]
    check("a mark at every expected position in lock, hit or miss",
          starts == list(range(300, len(words), FRAME_LEN)))
    check("no wk_frame mismatch through the miss", correlator.mismatches == 0)

    in_service = [state[0] for state in service]
    confirmed = [state[1] for state in service]
    check("in service from the lock on, through the miss",
          not any(in_service[:299]) and all(in_service[299:]))
    check("confirmed from the lock to the miss and again from the hit",
          not any(confirmed[:299]) and all(confirmed[299:449])
          and not any(confirmed[449:599]) and all(confirmed[599:]))
    check("the mark after the miss is unconfirmed, the others confirmed",
          correlator.marks == [(n, n != 450) for n in starts])


def lost_lock():
    wrong = [449, 599, 749, 899]
    words, flags = stream(8, wrong)
    correlator = model.Correlator(FRAME_LEN, 0)
    service = []
    marks = run(correlator, words, flags, 0, 1050, service)

    starts = [n for n, mark in enumerate(marks) if mark]
    check("marks through three misses and none after the fourth",
          starts == [300, 450, 600, 750])
    check("lock lost at the fourth miss", correlator.lock_lost == [899])
    check("in service through three misses, out at the loss of lock",
          all(state[0] for state in service[299:899])
          and not any(state[0] for state in service[899:]))


def pause():
    words, flags = stream(8)
    correlator = model.Correlator(FRAME_LEN, 0)
    run(correlator, words, flags, 0, 320)

    correlator.pause(model.PAUSE_CYCLES - 1)
    check("a shorter pause keeps service and confirmation",
          model.in_service(correlator) and correlator.confirmed)

    correlator.pause(model.PAUSE_CYCLES)
    service = []
    marks = run(correlator, words, flags, 320, len(words), service)
    check("a pause of 64 cycles ends service until the next hit",
          not any(state[0] or state[1] for state in service[:449 - 320])
          and all(state[0] and state[1] for state in service[449 - 320:]))
    check("marks go on through the pause, confirmed from the next hit",
          marks[450 - 320]
          and correlator.marks[1:3] == [(450, True), (600, True)])


def pause_before_start():
    words, flags = stream(8)
    correlator = model.Correlator(FRAME_LEN, 0)
    run(correlator, words, flags, 0, 450)
    correlator.pause(model.PAUSE_CYCLES)
    run(correlator, words, flags, 450, 600)
    check("a pause between the hit and its frame start leaves the mark "
          "unconfirmed", correlator.marks[-1] == (450, False))


def flags_of_branch():
    words, flags = stream(4)
    correlator = model.Correlator(FRAME_LEN, 0)
    run(correlator, words, flags, 0, 320)
    check("service needs the protection flags",
          not model.in_service(correlator, seeded=False)
          and not model.in_service(correlator, carrier_lock=False)
          and not model.qualified(correlator, carrier_lock=False))


def selection():
    frames = list(range(10))
    wk = {frame: 100 for frame in frames}
    pb = {frame: 50 for frame in frames}
    plain = model.select_frames(frames, wk, pb, 2)
    check("no unconfirmed frames, no change",
          plain == model.select_frames(frames, wk, pb, 2, wk_unconfirmed=(),
                                       pb_unconfirmed=()))

    choices = model.select_frames(frames, wk, pb, 2, pb_unconfirmed={4, 5})
    check("only the working branch confirmed: it takes the frame",
          [choices[frame] for frame in frames]
          == [0, 0, 0, 1, 0, 0, 1, 1, 1, 1])

    choices = model.select_frames(frames, wk, pb, 2, force=1,
                                  select_margin=500, pb_unconfirmed={6})
    check("the rule holds over force and margin",
          choices[6] == 0 and choices[7] == 1)

    choices = model.select_frames(frames, pb, wk, 2, select_margin=500,
                                  wk_unconfirmed={3})
    check("only the protection branch confirmed: it takes the frame",
          choices[3] == 1 and choices[4] == 1 and choices[2] == 0)

    choices = model.select_frames(frames, wk, pb, 2, wk_unconfirmed={5},
                                  pb_unconfirmed={5, 6})
    check("neither confirmed: the carrier of frame k-1 keeps frame k",
          choices[5] == 1 and choices[6] == 0)


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

def main():
    for test in (missed_word, lost_lock, pause, pause_before_start,
                 flags_of_branch, selection):
        try:
            test()
        except Exception:
            failures.append(test.__name__)
            print("FAIL  %s raised" % test.__name__)
            traceback.print_exc(limit=1)
    if failures:
        print("model check: FAIL, %d failed" % len(failures))
        return 1
    print("model check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
