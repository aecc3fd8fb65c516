"""Checks of the ring model against the examples and rules of the interface chapter."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import ring  # noqa: E402


def test_read_of_id():
    frame = ring.encode_frame(0, False, 0x000)
    assert frame == [0, 0, 0, 0, 0, 0, 0, 0]
    reply = ring.forward(frame, ring.ID_VALUE, ring.STATUS_DONE)
    assert reply == [0xFF, 0x00, 0x00, 0x44, 0x4D, 0x53, 0x01, 0x01]


def test_passing_frame():
    frame = ring.encode_frame(3, True, 0x181, 0x17)
    reply = ring.forward(frame, 0xDEADBEEF, ring.STATUS_BAD)
    assert reply == [2] + frame[1:]


def test_round_trip():
    frame = ring.encode_frame(0, True, 0x5FF, 0xCAFE0002)
    fields = ring.decode_frame(frame)
    assert fields["write"] and fields["addr"] == 0x5FF
    assert fields["data"] == 0xCAFE0002


def test_classify():
    cases = [
        (False, 0x000, "ring"), (True, 0x000, "bad"), (True, 0x002, "bad"),
        (False, 0x003, "bad"), (True, 0x003, "ring"), (False, 0x006, "bad"),
        (False, 0x049, "bad"), (False, 0x100, "bad"), (True, 0x107, "core"),
        (True, 0x108, "bad"), (True, 0x181, "smp"), (True, 0x182, "bad"),
        (True, 0x225, "core"), (True, 0x2A5, "bad"), (True, 0x5FF, "core"),
        (True, 0x800, "bad"), (False, 0x8FF, "response"), (False, 0x3FFF, "bad"),
    ]
    for write, addr, target in cases:
        assert ring.classify(write, addr) == target, (write, hex(addr))
    assert ring.classify(False, 0x000, reserved=True) == "bad"


def test_banks():
    state = ring.RingState()
    assert state.read_status(0x800) == ring.STATUS_REFUSED
    state.hand_over(0)
    state.hand_over(1)
    assert state.state_word() == 0x300
    assert state.write_status(0x004, 0) == ring.STATUS_DONE
    assert state.state_word() == 0x600
    assert state.read_status(0x805) == ring.STATUS_REFUSED
    assert state.write_status(0x004, 0) == ring.STATUS_DONE
    assert state.write_status(0x004, 0) == ring.STATUS_DONE
    assert state.state_word() == 0x000


def test_release_refused_unless_core_runs():
    state = ring.RingState()
    state.hand_over(0)
    for name in ("stop", "reset", "stopped", "in_reset"):
        setattr(state.core, name, True)
        assert state.write_status(0x004, 0) == ring.STATUS_REFUSED, name
        assert state.state_word() & 0x700 == 0x100
        setattr(state.core, name, False)
    state.smp.stopped = True
    assert state.write_status(0x004, 0) == ring.STATUS_DONE
    assert state.state_word() & 0x700 == 0x400


def test_banks_kept_by_core_reset():
    state = ring.RingState()
    state.hand_over(1)
    state.assert_reset("core")
    assert state.state_word() & 0x700 == 0x600
    assert state.read_status(0x8C3) == ring.STATUS_DONE


def test_dwell_port_start():
    port = ring.DwellPort()
    port.edge()
    port.edge()
    assert not port.busy
    busy = []
    accepted = 0
    for start in (True, True, False, False):
        accepted += port.edge(start=start)
        busy.append(port.busy)
    assert busy == [False, True, True, True]
    assert accepted == 1


def test_dwell_port_outcome():
    port = ring.DwellPort()
    port.edge()
    port.edge(start=True)
    port.edge()
    assert port.busy and port.cells == 0
    port.edge(outcome=(3, False))
    assert port.done and not port.busy and port.cells == 3
    port.edge(start=True)
    assert not port.done and not port.busy and port.cells == 3
    port.edge()
    assert port.busy and port.cells == 0 and not port.error
    port.edge(outcome=(0, True))
    assert port.error
    for _ in range(5):
        port.edge()
    assert port.error and port.cells == 0 and not port.busy


def test_dwell_port_stopped():
    port = ring.DwellPort()
    port.edge()
    port.edge(ready=False)
    assert port.busy
    port.edge(ready=False, start=True)
    assert not port.edge()
    assert not port.edge()
    assert not port.busy


def test_pending_write():
    state = ring.RingState()
    assert state.write_status(0x100, 1) == ring.STATUS_DONE
    assert state.write_status(0x101, 1) == ring.STATUS_REFUSED
    state.core.write_pending = False
    state.core.stopped = True
    assert state.write_status(0x101, 1) == ring.STATUS_REFUSED
    assert state.write_status(0x003, 0) == ring.STATUS_REFUSED


def test_counters():
    quiet = {"SMP_ACCEPTED": 300, "SMP_REFUSED": 20, "SMP_WRITES": 2,
             "CORE_DELIVERED": 250, "CORE_FLUSHED": 50, "CORE_HIGH_WATER": 256,
             "CORE_WRITES": 5, "CORE_BANKS": 1, "CORE_SEARCHED": 100}
    assert ring.check_counters(quiet, samples_taken=320, quiescent=True,
                               smp_writes_accepted=2,
                               core_writes_accepted=6, discarded_core=1) == []
    lost = dict(quiet, CORE_DELIVERED=249)
    assert ring.check_counters(lost, quiescent=True)
    duplicated = dict(quiet, CORE_DELIVERED=251)
    assert ring.check_counters(duplicated)
    assert ring.check_progress(quiet, dict(quiet, SMP_ACCEPTED=299))


if __name__ == "__main__":
    failures = 0
    for name, check in sorted(globals().items()):
        if name.startswith("test_") and callable(check):
            try:
                check()
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name} {error}")
    print("FAIL" if failures else "PASS", "test_ring_model")
    sys.exit(1 if failures else 0)
