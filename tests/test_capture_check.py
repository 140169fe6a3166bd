# ----------------------------------------------------------------------------
# test_capture_check.py : register matching and capture comparison
# ----------------------------------------------------------------------------

import os
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, "scripts"))
import capture_check  # noqa: E402
from capture_check import Register  # noqa: E402

NETLIST = """module sittellon_nb(core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire gated;
  sg13g2_slgcp_1 cgate_3 (.GATE(enable_7), .SCE(scan_en_core), .CLK(core_clk), .GCLK(gated));
  sg13g2_slgcp_1 cgate_31 (.GATE(\\u_core.x[2] ), .SCE(scan_en_core), .CLK(core_clk), .GCLK(gated));
  sg13g2_dfrbpq_1 \\u_core.count[0]$_DFF_P_  (
    .CLK(gated),
    .D(d),
    .Q(q),
    .RESET_B(rst)
  );
  sg13g2_dfrbpq_1 _4711_ (
    .CLK(core_clk),
    .D(q),
    .Q(_0815_),
    .RESET_B(rst)
  );
endmodule
"""


def registers(*rows):
    return [Register(name, chain, distance, parity, index, None)
            for name, chain, distance, parity, index in rows]


# ============================================================================
# Bench output
# ============================================================================

def test_vectors_read_from_bit_zero():
    lines = ["loaded 0011", "reference 01x1", "unload chain 2 10x", "noise", "tb_capture: done"]
    vectors, unloads, finished = capture_check.read_results(lines)
    assert vectors["loaded"] == "1100"
    assert vectors["reference"] == "1x10"
    assert unloads == {2: "10x"}
    assert finished


def test_unfinished_bench_is_seen():
    _, _, finished = capture_check.read_results(["loaded 01", "ERROR: something"])
    assert not finished


def test_malformed_lines_are_ignored():
    vectors, unloads, _ = capture_check.read_results(["loaded 01a1", "unload chain x 0101", "unload chain 1"])
    assert vectors == {}
    assert unloads == {}


# ============================================================================
# Comparison
# ============================================================================

def test_agreeing_capture_has_no_mismatch():
    chain = registers(("a", 0, 0, 0, 0), ("b", 0, 1, 0, 1), ("c", 1, 0, 1, 2))
    vectors = {"reference": "100", "captured": "100", "loaded": "000"}
    rows, mismatches, faults = capture_check.compare(chain, vectors, {0: "10", 1: "1"})
    assert rows[0] == [2, 2, 0, 0, 0]
    assert rows[1] == [1, 1, 0, 0, 0]
    assert mismatches == [] and faults == []


def test_held_register_that_should_load_is_a_mismatch():
    chain = registers(("held", 3, 4, 0, 0))
    vectors = {"reference": "1", "captured": "0", "loaded": "0"}
    rows, mismatches, _ = capture_check.compare(chain, vectors, {3: "00000"})
    assert rows[3][:3] == [1, 1, 1]
    register, unloaded, expected, loaded = mismatches[0]
    assert (register.name, unloaded, expected, loaded) == ("held", "0", "1", "0")


def test_unknown_value_is_not_compared_but_counted():
    chain = registers(("a", 0, 0, 0, 0), ("b", 0, 1, 0, 1))
    rows, mismatches, _ = capture_check.compare(chain, {"reference": "x0", "captured": "00", "loaded": "00"},
                                                {0: "00"})
    assert rows[0] == [2, 1, 0, 1, 0]
    assert [entry[0].name for entry in mismatches] == ["a"]


def test_short_unload_is_unknown():
    chain = registers(("late", 0, 9, 0, 0))
    rows, mismatches, _ = capture_check.compare(chain, {"reference": "1", "captured": "1", "loaded": "1"},
                                                {0: "1"})
    assert rows[0][3] == 1
    assert mismatches[0][1] == "-"


def test_unload_fault_when_unload_differs_from_held_value():
    chain = registers(("a", 0, 0, 0, 0))
    rows, mismatches, faults = capture_check.compare(chain, {"reference": "1", "captured": "0", "loaded": "0"},
                                                     {0: "1"})
    assert mismatches == []
    assert rows[0][4] == 1
    assert [register.name for register in faults] == ["a"]


def test_unmatched_register_is_never_compared():
    chain = registers(("orphan", 0, 0, 0, 5))
    rows, mismatches, _ = capture_check.compare(chain, {"reference": "1", "captured": "1", "loaded": "1"},
                                                {0: "1"})
    assert rows[0] == [1, 0, 0, 1, 0]
    assert len(mismatches) == 1


# ============================================================================
# Register names
# ============================================================================

def test_keys_by_instance_and_q_register():
    q_nets = {
        "\\u_core.count[0]$_DFF_P_": "q",
        "_4711_": "\\u_core.decode_cpl[4]",
        "_4712_": "_0815_",
        "_4713_": "net37",
    }
    keys = capture_check.register_keys(q_nets)
    assert keys["\\u_core.count[0]$_DFF_P_"] == "u_core.count[0]$_DFF_P_"
    assert keys["_4711_"] == "Q u_core.decode_cpl[4]"
    assert keys["_4712_"] is None
    assert keys["_4713_"] is None


class Cells:
    def __init__(self, cells):
        self.instances = {name: pins for name, (_, pins) in cells.items()}
        self.masters = {name: master for name, (master, _) in cells.items()}
        self.ports = {
            "sg13g2_dfrbpq_1": {"CLK": "input", "D": "input", "RESET_B": "input", "Q": "output"},
            "sg13g2_nand2_1": {"A": "input", "B": "input", "Y": "output"},
            "sg13g2_IOPadIn": {"pad": "inout", "p2c": "output"},
        }
        self.drivers = {}
        for name, (master, pins) in cells.items():
            for pin, nets in pins.items():
                if self.ports[master].get(pin) == "output":
                    self.drivers[nets[0]] = (name, pin)

    def net(self, instance, pin):
        return self.instances[instance][pin][0]


def unnamed_pair(first_input, second_input):
    return Cells({
        "\\u_core.a$_DFF_P_": ("sg13g2_dfrbpq_1", {"D": ["x"], "Q": ["a"]}),
        "pad_in": ("sg13g2_IOPadIn", {"pad": ["in"], "p2c": ["in_core"]}),
        "_5_": ("sg13g2_nand2_1", {"A": [first_input], "B": ["in_core"], "Y": ["d5"]}),
        "_6_": ("sg13g2_nand2_1", {"A": [second_input], "B": ["_8_"], "Y": ["d6"]}),
        "_7_": ("sg13g2_dfrbpq_1", {"D": ["d5"], "Q": ["_8_"]}),
        "_9_": ("sg13g2_dfrbpq_1", {"D": ["d6"], "Q": ["_10_"]}),
    })


def test_unnamed_flops_keyed_by_their_input_registers():
    cells = unnamed_pair("a", "a")
    keys = capture_check.register_keys({name: cells.net(name, "Q") for name in ("\\u_core.a$_DFF_P_", "_7_", "_9_")})
    keys = capture_check.add_support_keys(cells, keys)
    assert keys["_7_"] == "D of cell pad_in u_core.a$_DFF_P_"
    assert keys["_9_"] == "D of u_core.a$_DFF_P_ unnamed flop"


def test_unnamed_flops_with_one_support_stay_unmatched():
    cells = unnamed_pair("a", "a")
    cells.instances["_6_"]["B"] = ["in_core"]
    keys = capture_check.register_keys({name: cells.net(name, "Q") for name in ("\\u_core.a$_DFF_P_", "_7_", "_9_")})
    keys = capture_check.add_support_keys(cells, keys)
    assert keys["_7_"] is None and keys["_9_"] is None


def test_matching_pairs_names_and_lists_the_rest():
    final = {"\\a": "a", "_1_": "Q x", "\\lost": "lost", "_2_": None}
    reference = {"\\a": "a", "_9_": "Q x", "\\extra": "extra"}
    pairs, unmatched_final, unmatched_reference = capture_check.match_registers(final, reference)
    assert sorted(pairs) == [("\\a", "\\a"), ("_1_", "_9_")]
    assert sorted(unmatched_final) == ["\\lost", "_2_"]
    assert unmatched_reference == ["\\extra"]


def test_duplicate_reference_key_matches_nothing():
    pairs, unmatched_final, _ = capture_check.match_registers({"_1_": "Q x"}, {"_8_": "Q x", "_9_": "Q x"})
    assert pairs == []
    assert unmatched_final == ["_1_"]


# ============================================================================
# Netlist copies
# ============================================================================

def test_tied_gate_keeps_its_neighbour(tmp_path):
    source = tmp_path / "final.v"
    source.write_text(NETLIST)
    text = open(capture_check.tie_gate_high(str(source), "cgate_3", str(tmp_path))).read()
    assert "cgate_3 (.GATE(1'b1), .SCE(scan_en_core)" in text
    assert "cgate_31 (.GATE(\\u_core.x[2] )" in text
    assert text.count("1'b1") == 1


def test_missing_gate_fails(tmp_path, capsys):
    source = tmp_path / "final.v"
    source.write_text(NETLIST)
    with pytest.raises(SystemExit):
        capture_check.tie_gate_high(str(source), "cgate_4", str(tmp_path))
    assert "CAPTURE CHECK FAIL" in capsys.readouterr().out


def test_reference_flops_become_loadable(tmp_path):
    source = tmp_path / "synth.v"
    source.write_text(NETLIST)
    flops = ["_4711_", "\\u_core.count[0]$_DFF_P_"]
    text = open(capture_check.loadable_reference(str(source), flops, str(tmp_path))).read()
    assert text.startswith("module sittellon_nb_ungated(capture_load, capture_state, core_clk, d, q);")
    assert "input [1:0] capture_state;" in text
    assert "sg13g2_sdfrbpq_1 _4711_ (.SCE(capture_load), .SCD(capture_state[0]), " in text
    assert "sg13g2_sdfrbpq_1 \\u_core.count[0]$_DFF_P_  (.SCE(capture_load), .SCD(capture_state[1]), " in text
    assert "sg13g2_dfrbpq" not in text


def test_reference_flop_left_out_fails(tmp_path):
    source = tmp_path / "synth.v"
    source.write_text(NETLIST)
    with pytest.raises(SystemExit):
        capture_check.loadable_reference(str(source), ["_4711_", "_4799_"], str(tmp_path))


def test_delay_cells_are_not_state_cells():
    assert capture_check.STATE_CELL.match("sg13g2_dllrq_1")
    assert capture_check.STATE_CELL.match("sg13g2_sdfrbpq_1")
    assert not capture_check.STATE_CELL.match("sg13g2_dlygate4sd2_1")
