# ============================================================================
# cases.py : writes every test case under tests/cases
# ============================================================================

import argparse
import dataclasses
import pathlib
import sys

import acq_model
import signals

CASE_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# Length-31 ternary sequences with sixteen non-zero elements and perfect
# periodic autocorrelation, typed in for the tests (element 0 first).
CODES = [
    "-0000+0-0+++0+-000+-+++00-+0-00",
    "0+0+-0+0+000-++0-+---00+00++000",
    "-+0++000-+-++00++0+00-0000-0+0-",
    "0000+-00-00-++++0+-+000+0-0++0-",
    "-0+-00+++-+000-+0+++0-0+0000-00",
    "++00+00---+-0++-000+0+0-+0+0000",
    "+0000+-0+0+00+000+0++---0-+00-+",
    "0+00-0-0++0000--+00-+0++-++0+00",
]

# Full-scale codes: a length-31 m-sequence, every element non-zero (periodic
# autocorrelation 31, and -1 at every other lag), the same with element 8
# written with both its bits set, and the two constant codes.
FULL_CODE = "-++++-++-+--++-----+++--+---+-+"
FULL_CODE_BOTH = FULL_CODE[:8] + "x" + FULL_CODE[9:]
ALL_MINUS = "-" * acq_model.TAPS
ALL_PLUS = "+" * acq_model.TAPS

# Constant lane samples: each rail sums to 16 x 124 = 1,984 or 16 x 93 = 1,488
LOW = (-4, -4)
HIGH = (3, 3)
TURN_UP = [(-4, -4), (3, -4), (3, 3), (-4, 3)]
TURN_DOWN = [(-4, -4), (-4, 3), (3, 3), (3, -4)]


@dataclasses.dataclass
class Case:
    name: str
    code: str
    length: int
    floor: int
    scale: int
    lead_span: int
    signal: object
    expected: dict

    def config(self):
        code_pos, code_neg = acq_model.code_from_text(self.code)
        return acq_model.Config(code_pos, code_neg, self.length, self.floor, self.scale,
                                self.lead_span)


Path = signals.Path
Multipath = signals.Multipath
FullScale = signals.FullScale
Uniform = signals.Uniform

# Intended values of each entry at offset 0
CASES = [
    Case(
        name="workload",
        code=CODES[0],
        length=3,
        floor=150,
        scale=80,
        lead_span=32,
        signal=Multipath(paths=[Path(196, 0.9), Path(201, 2.0, 40.0)],
                         antenna_step_degrees=90.0, noise_sigma=1.0,
                         seed=1001),
        expected={"detect": [1, 1], "peak": [201, 201], "lead": [196, 196], "beam": [2, 2]},
    ),
    Case(
        name="window1",
        code=CODES[1],
        length=0,
        floor=20,
        scale=58,
        lead_span=24,
        signal=Multipath(paths=[Path(0, 0.5), Path(1, 1.2), Path(3, 2.4, -60.0)],
                         antenna_step_degrees=-90.0, noise_sigma=0.7,
                         seed=1002),
        expected={"detect": [1, 1], "peak": [3, 3], "lead": [0, 1], "beam": [6, 6],
                  "threshold": [20, 49]},
    ),
    Case(
        name="window16",
        code=CODES[2],
        length=15,
        floor=200,
        scale=48,
        lead_span=40,
        signal=Multipath(paths=[Path(300, 0.25), Path(306, 0.45, 120.0)],
                         antenna_step_degrees=135.0, noise_sigma=1.0,
                         seed=1003),
        expected={"detect": [1, 1], "peak": [306, 306], "lead": [300, 300], "beam": [3, 3]},
    ),
    Case(
        name="wrap",
        code=CODES[3],
        length=1,
        floor=90,
        scale=40,
        lead_span=20,
        signal=Multipath(paths=[Path(491, 1.0), Path(3, 2.2, 75.0)],
                         antenna_step_degrees=45.0, noise_sigma=0.8,
                         seed=1004),
        expected={"detect": [1, 1], "peak": [3, 3], "lead": [491, 491], "beam": [1, 1]},
    ),
    Case(
        name="nodetect",
        code=CODES[4],
        length=3,
        floor=20000,
        scale=0,
        lead_span=64,
        signal=Multipath(paths=[],
                         antenna_step_degrees=0.0, noise_sigma=1.0,
                         seed=1005),
        expected={"detect": [0, 0], "peak": [171, 171], "lead": [171, 171]},
    ),
    Case(
        name="change_a",
        code=CODES[5],
        length=2,
        floor=100,
        scale=48,
        lead_span=16,
        signal=Multipath(paths=[Path(96, 0.9), Path(100, 2.0, 10.0)],
                         antenna_step_degrees=225.0, noise_sigma=0.9,
                         seed=1006),
        expected={"detect": [1, 1], "peak": [100, 100], "lead": [96, 96], "beam": [5, 5]},
    ),
    Case(
        name="change_b",
        code=CODES[6],
        length=5,
        floor=150,
        scale=64,
        lead_span=48,
        signal=Multipath(paths=[Path(341, 0.7), Path(350, 1.8, 200.0)],
                         antenna_step_degrees=315.0, noise_sigma=0.9,
                         seed=1007),
        expected={"detect": [1, 1], "peak": [350, 350], "lead": [341, 341], "beam": [7, 7]},
    ),
    Case(
        name="threshold",
        code=CODES[7],
        length=3,
        floor=60,
        scale=64,
        lead_span=32,
        signal=Multipath(paths=[Path(420, 0.35), Path(427, 0.9), Path(432, 2.0, 150.0)],
                         antenna_step_degrees=180.0, noise_sigma=1.0,
                         seed=1008),
        expected={"detect": [1, 1], "peak": [432, 432], "lead": [416, 427], "beam": [4, 4],
                  "threshold": [60, 152]},
    ),
    Case(
        name="full_positive",
        code=ALL_MINUS,
        length=15,
        floor=11904,
        scale=206,
        lead_span=30,
        signal=Uniform(lanes=[[LOW, (3, -4), TURN_UP[antenna], HIGH] for antenna in range(4)]),
        expected={"detect": [1, 0], "peak": [0, 0], "lead": [468, 0], "beam": [0, 0],
                  "threshold": [11904, None]},
    ),
    Case(
        name="full_negative",
        code=ALL_PLUS,
        length=15,
        floor=11904,
        scale=52,
        lead_span=30,
        signal=Uniform(lanes=[[HIGH, (-4, 3), TURN_DOWN[antenna], LOW] for antenna in range(4)]),
        expected={"detect": [1, 0], "peak": [3, 3], "lead": [471, 3], "beam": [0, 0],
                  "threshold": [11904, None]},
    ),
    Case(
        name="full_lane0",
        code=FULL_CODE,
        length=15,
        floor=2000,
        scale=128,
        lead_span=40,
        signal=FullScale(peak=100, antenna_step_degrees=90.0, match=0.8, seed=1011),
        expected={"detect": [1, 1], "peak": [100, 100], "lead": [100, 100], "beam": [2, 2]},
    ),
    Case(
        name="full_lane1",
        code=FULL_CODE,
        length=15,
        floor=2000,
        scale=128,
        lead_span=40,
        signal=FullScale(peak=217, antenna_step_degrees=180.0, match=0.8, seed=1012),
        expected={"detect": [1, 1], "peak": [217, 217], "lead": [217, 217], "beam": [4, 4]},
    ),
    Case(
        name="full_lane2",
        code=FULL_CODE,
        length=15,
        floor=2000,
        scale=128,
        lead_span=40,
        signal=FullScale(peak=334, antenna_step_degrees=270.0, match=0.8, seed=1013),
        expected={"detect": [1, 1], "peak": [334, 334], "lead": [334, 334], "beam": [6, 6]},
    ),
    Case(
        name="full_lane3",
        code=FULL_CODE_BOTH,
        length=15,
        floor=2000,
        scale=128,
        lead_span=40,
        signal=FullScale(peak=451, antenna_step_degrees=0.0, match=0.8, seed=1014),
        expected={"detect": [1, 1], "peak": [451, 451], "lead": [451, 451], "beam": [0, 0]},
    ),
]


def build(case, beams):
    config = case.config()
    waveform = case.signal.waveform(config)
    results = acq_model.run(config, waveform, beams)
    return config, waveform, results


def check(case, results):
    problems = []
    for field, values in case.expected.items():
        for entry, value in enumerate(values):
            actual = getattr(results[entry], field)
            if value is not None and actual != value:
                problems.append(f"entry {entry} {field} {actual}, intended {value}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the test cases.")
    parser.add_argument("--beams", type=int, default=acq_model.BEAMS_DEFAULT)
    parser.add_argument("--out", type=pathlib.Path, default=CASE_DIRECTORY)
    parser.add_argument("--only", nargs="*", default=None)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    failures = 0
    for case in CASES:
        if arguments.only and case.name not in arguments.only:
            continue
        config, waveform, results = build(case, arguments.beams)
        for result in results:
            print(f"{case.name} {acq_model.describe(result)}")

        # Intent is checked only at the default beam count the values were chosen for.
        problems = check(case, results) if arguments.beams == acq_model.BEAMS_DEFAULT else []
        try:
            acq_model.write_case(arguments.out / f"{case.name}.hex", config, waveform, results)
        except ValueError as error:
            problems.append(str(error))
        for problem in problems:
            print(f"{case.name} REFUSED {problem}")
        failures += bool(problems)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
