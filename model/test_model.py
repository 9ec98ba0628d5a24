"""Unit checks of the reference model.

Run with `python3 -m pytest model -q` or `python3 model/test_model.py`.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ciu_model as model  # noqa: E402

SCALE = 1.0 / (1 << 17)
IDENTITY = ((1.0, 0.0, 0.0), (0.0, 1.0, 0.0))


def aligned_record(u, v, q, rows=IDENTITY):
    points = [(u[i] * SCALE, v[i] * SCALE, 1.0, q[i] * SCALE) for i in range(4)]
    return model.pack_record(points, (0.0, 0.0, 0.0), rows[0], rows[1], 0x1234)


def test_rne_ties():
    assert model.rne_shift(1, 1) == 0
    assert model.rne_shift(3, 1) == 2
    assert model.rne_shift(5, 1) == 2
    assert model.rne_shift(-1, 1) == 0
    assert model.rne_shift(-3, 1) == -2
    assert model.rne_shift(-5, 1) == -2
    assert model.rne_shift(7, 2) == 2
    assert model.rne_shift(-7, 2) == -2
    assert model.mul(1 << 17, 3) == 2
    assert model.mul(1 << 17, 5) == 2
    assert model.mul(-(1 << 17), 3) == -2
    assert model.mul(1 << 17, -5) == -2
    assert model.mul((1 << 17) + 1, 1) == 1


def test_alignment_ties():
    record = model.pack_record(
        [(1.0 + 2.0 ** -18, -1.0 - 2.0 ** -18, 1.5, 1.0 + 3.0 * 2.0 ** -18)] + [(0.0, 0.0, 0.0, 0.0)] * 3,
        (0.0, 0.0, 0.0), *IDENTITY)
    details = model.front_end(record)
    assert details["exponent"] == 127
    assert details["p"][0] == [131072, -131072, 196608]
    assert details["q"][0] == 131074


def test_subtraction_rounds_before_alignment():
    points = [(1.0 + 2.0 ** -18, 0.0, 1.0, 0.0)] + [(0.0, 0.0, 1.0, 0.0)] * 3
    tie = model.pack_record(points, (-(2.0 ** -24), 0.0, 0.0), *IDENTITY)
    above = model.pack_record(points, (-(2.0 ** -24) * (1.0 + 2.0 ** -15), 0.0, 0.0), *IDENTITY)
    assert model.front_end(tie)["p"][0][0] == 131072
    assert model.front_end(above)["p"][0][0] == 131073


def test_normalisation():
    assert model.normalise([(1 << 19) - 1] + [0] * 6)[0] == 0
    assert model.normalise([1 << 19] + [0] * 6)[0] == 1
    assert model.normalise([-(1 << 19)] + [0] * 6)[0] == 0
    assert model.normalise([-(1 << 19) - 1] + [0] * 6) == (1, [-(1 << 18) - 1] + [0] * 6)
    assert model.normalise([0] * 6 + [(1 << 26) - 1])[0] == 7
    assert model.normalise([-3, 5, -7, 0, 0, 0, 1 << 20])[1] == [-1, 1, -2, 0, 0, 0, 1 << 18]


def test_halves_by_hand():
    b = [64, 0, 0, 0, 0, 0, -64]
    assert model.left_half(b) == [64, 32, 16, 8, 4, 2, 0]
    assert model.right_half(b) == [0, -2, -4, -8, -16, -32, -64]
    assert model.left_half([-1, 0, 0, 0, 0, 0, 0]) == [-1] * 7
    assert model.left_half([3, 1, 0, 0, 0, 0, 0]) == [3, 2, 1, 0, 0, 0, 0]
    assert model.right_half([0, 0, 0, 0, 0, 1, 3]) == [0, 0, 0, 0, 1, 2, 3]


def test_sign_changes_zero_is_positive():
    assert model.changes([0, -1, 0, 1, -1, 0, 0]) == 4
    assert model.changes([0] * 7) == 0


def test_whole_interval_records():
    records, splits, _ = model.search([5, 4, 3, 2, 1, 0, 0], 7)
    assert splits == 0
    assert model.unpack_root(records[0]) == {"tag": 7, "start": 0, "depth": 0, "kind": model.KIND_NONE,
                                             "last": 1, "coefficient": 5}
    records, splits, _ = model.search([-5, -4, 3, 2, 1, 0, 0], 7)
    assert splits == 0
    assert model.unpack_root(records[0])["kind"] == model.KIND_ROOT


def test_six_roots_in_order():
    b = [428516, -522565, 524287, -407484, 260251, -142735, 69641]
    records, splits, deepest = model.search(b, 0xCAFE)
    fields = [model.unpack_root(value) for value in records]
    assert splits == 24 and deepest == 4
    assert [(f["start"], f["depth"]) for f in fields] == [(16, 6), (17, 6), (32, 3), (40, 3), (50, 6), (51, 6)]
    assert all(f["kind"] == model.KIND_ROOT for f in fields)
    assert [f["last"] for f in fields] == [0, 0, 0, 0, 0, 1]
    assert fields[1]["coefficient"] == -106


def test_record_layout():
    value = model.root_record(0x89ABCDEF, 63, 6, model.KIND_CLUSTER, 1, -1)
    assert value == 0xFFFFF << 44 | 1 << 43 | 1 << 41 | 6 << 38 | 63 << 32 | 0x89ABCDEF


def test_invalid_inputs():
    good = aligned_record([-30000, -10000, 10000, 30000], [2000, 1000, 1000, 2000], [3000] * 4)
    assert model.unpack_root(model.run_test(good)[0][0])["kind"] == model.KIND_ROOT
    bad = good | (0x7F800000 << (32 * 24))
    assert model.run_test(bad) == ([model.root_record(0x1234, 0, 0, model.KIND_INVALID, 1, 0)], 0, 0)
    frame = aligned_record([0] * 4, [0] * 4, [0] * 4, ((2.0, 0.0, 0.0), (0.0, 1.0, 0.0)))
    assert model.unpack_root(model.run_test(frame)[0][0])["kind"] == model.KIND_INVALID
    frame = aligned_record([0] * 4, [0] * 4, [0] * 4, ((1.99, 0.0, 0.0), (0.0, 1.0, 0.0)))
    assert model.unpack_root(model.run_test(frame)[0][0])["kind"] == model.KIND_NONE


def test_expected_stream_order():
    first = aligned_record([-30000, -10000, 10000, 30000], [2000, 1000, 1000, 2000], [3000] * 4)
    second = aligned_record([40000] * 4, [50000] * 4, [1000] * 4)
    stream = model.expected_stream([first, second])
    assert stream == model.run_test(first)[0] + model.run_test(second)[0]
    assert [model.unpack_root(value)["last"] for value in stream] == [0, 1, 1]


def main():
    failures = 0
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    for name, item in tests:
        try:
            item()
        except AssertionError as error:
            failures += 1
            print("FAIL %s %s" % (name, error))
    print("%d of %d checks passed" % (len(tests) - failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
