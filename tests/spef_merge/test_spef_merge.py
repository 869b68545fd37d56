"""Parasitics of nets joined by a removed buffer"""
import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "eco" / "spef_merge.py"

SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "top"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 a\\[0\\]
*2 b
*3 c
*10 drv
*11 hold1
*12 ff
*13 other

*PORTS
x I

*D_NET *1 0.003
*CONN
*I *10:Y O *D INVx1
*I *11:A I *D BUFx2
*CAP
1 *10:Y 0.001
2 *1:4 0.001
3 *11:A 0.001
*RES
1 *10:Y *1:4 10
2 *1:4 *11:A 20
*END

*D_NET *2 0.0025
*CONN
*I *11:Y O *D BUFx2
*I *12:SI I *D SDFHx1
*CAP
1 *11:Y 0.0005
2 *2:3 0.001
3 *2:3 *3:7 0.0005
4 *12:SI 0.0005
*RES
1 *11:Y *2:3 5
2 *2:3 *12:SI 15
*END

*D_NET *3 0.0015
*CONN
*I *13:Y O *D INVx1
*CAP
1 *13:Y 0.001
2 *3:7 *2:3 0.0005
*RES
1 *13:Y *3:7 3
*END

"""


PINS = """drv/Y 0 0
hold1\\/A 30 20
hold1/Y 31 20
ff/SI 10 0
other/Y 5 5
"""


def merge(tmp_path, removals, pins=PINS):
    source = tmp_path / "in.spef"
    source.write_text(SPEF)
    listing = tmp_path / "removals.txt"
    listing.write_text(removals)
    places = tmp_path / "pins.txt"
    places.write_text(pins)
    output = tmp_path / "out.spef"
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(listing), str(places), str(output)],
                            capture_output=True, text=True)
    return result, output


def section(text, key):
    start = text.index(f"*D_NET {key} ")
    return text[start:text.index("*END", start)]


def test_joined_net_is_drawn_from_its_pins(tmp_path):
    result, output = merge(tmp_path, "hold1 a\\[0\\] b\n")
    assert result.returncode == 0, result.stderr
    text = output.read_text()
    kept = section(text, "*1")
    assert "*D_NET *2 " not in text
    assert "*11:" not in kept
    assert "*12:SI" in kept
    # 10 um from the driver to the flop, not the 60 um detour through the buffer
    total = float(kept.split()[2])
    assert total == pytest.approx(10 * 1.73323e-4)
    assert "*10:Y *12:SI 323.2" in kept


def test_coupling_to_a_joined_net_goes_to_ground(tmp_path):
    result, output = merge(tmp_path, "hold1 a\\[0\\] b\n")
    assert result.returncode == 0, result.stderr
    other = section(output.read_text(), "*3")
    assert "*2:" not in other
    assert "*3:7 0.0005" in other
    assert float(other.split()[2]) == pytest.approx(0.0015)


def test_missing_place_stops(tmp_path):
    result, _ = merge(tmp_path, "hold1 a\\[0\\] b\n", pins="drv/Y 0 0\n")
    assert result.returncode != 0
    assert "no place for ff/SI" in result.stdout + result.stderr


def test_unknown_net_stops(tmp_path):
    result, _ = merge(tmp_path, "hold1 a\\[0\\] missing\n")
    assert result.returncode != 0
    assert "missing is not in" in result.stdout + result.stderr
