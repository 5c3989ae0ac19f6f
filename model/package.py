# Design package values

import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_FILE = ROOT / "rtl" / "demod_pkg.sv"


def _read_package():
    text = PACKAGE_FILE.read_text()
    values = {}
    for name in ("EQ_TAPS", "PILOT_SYMBOLS", "CARRIERS"):
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
        if match is None:
            raise RuntimeError("%s not found in %s" % (name, PACKAGE_FILE))
        values[name] = int(match.group(1))
    for name in ("UNIQUE_WORD_I", "UNIQUE_WORD_Q"):
        match = re.search(r"%s\s*=\s*32'h([0-9A-Fa-f_]+)\s*;" % name, text)
        if match is None:
            raise RuntimeError("%s not found in %s" % (name, PACKAGE_FILE))
        values[name] = int(match.group(1).replace("_", ""), 16)
    return values


_VALUES = _read_package()

EQ_TAPS = _VALUES["EQ_TAPS"]
SUBFILTERS = EQ_TAPS // 4
CARRIERS = _VALUES["CARRIERS"]
PILOT_SYMBOLS = _VALUES["PILOT_SYMBOLS"]
UNIQUE_WORD_I = _VALUES["UNIQUE_WORD_I"]
UNIQUE_WORD_Q = _VALUES["UNIQUE_WORD_Q"]

if EQ_TAPS not in (4, 8, 12):
    raise RuntimeError("EQ_TAPS must be 4, 8 or 12, found %d" % EQ_TAPS)


def pilot_code(i):
    """Quadrant code a_i of pilot symbol i."""
    negative_i = (UNIQUE_WORD_I >> (31 - i)) & 1
    negative_q = (UNIQUE_WORD_Q >> (31 - i)) & 1
    return quadrant_code(negative_i, negative_q)


def quadrant_code(negative_i, negative_q):
    if negative_i:
        return 2 if negative_q else 1
    return 3 if negative_q else 0


PILOT_CODES = tuple(pilot_code(i) for i in range(PILOT_SYMBOLS))
