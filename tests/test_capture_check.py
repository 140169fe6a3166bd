# ----------------------------------------------------------------------------
# test_capture_check.py : register matching and capture comparison
# ----------------------------------------------------------------------------

import os
import re
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPO, "tests", "cases", "capture")
sys.path.insert(0, os.path.join(REPO, "scripts"))
import capture_check  # noqa: E402
import scan_shift  # noqa: E402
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


def case(name):
    return os.path.join(CASES, name)


def kit_netlist(path, out_dir):
    files = scan_shift.kit_files()
    models = scan_shift.delayed_cell_models(files, str(out_dir))
    return scan_shift.Netlist(path, scan_shift.model_ports(models, files)), models, files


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
    path, tied = capture_check.tie_gate_high(str(source), "cgate_3", str(tmp_path))
    text = open(path).read()
    assert "cgate_3 (.GATE(1'b1), .SCE(scan_en_core)" in text
    assert "cgate_31 (.GATE(\\u_core.x[2] )" in text
    assert text.count("1'b1") == 1
    assert tied == {"cgate_3": "enable_7"}


def test_tied_gate_is_probed_on_its_old_enable(tmp_path):
    path, tied = capture_check.tie_gate_high(case("final_gates.v"), "cgate_12", str(tmp_path))
    assert tied == {"cgate_12": "_00092_"}
    assert "cgate_121 (.GATE(_00095_)" in open(path).read()


def test_rtl_gate_ties_every_copy_of_its_cell(tmp_path):
    path, tied = capture_check.tie_gate_high(case("final_gates.v"), "u_core.u_chan_a.u_gate_word", str(tmp_path))
    text = open(path).read()
    assert sorted(tied) == ["u_core.u_chan_a.u_gate_word.u_cell", "u_core.u_chan_a.u_gate_word.u_cell_1"]
    assert tied["u_core.u_chan_a.u_gate_word.u_cell_1"] == "\\u_core.u_chan_a.u_gate_word.enable"
    assert text.count(".GATE(1'b1)") == 2
    assert ".GATE(\\u_core.u_chan_a.return_open )" in text


def test_rtl_gate_cell_by_its_escaped_name(tmp_path):
    path, tied = capture_check.tie_gate_high(case("final_gates.v"), "\\u_core.u_chan_a.u_gate_return.u_cell",
                                             str(tmp_path))
    assert tied == {"u_core.u_chan_a.u_gate_return.u_cell": "\\u_core.u_chan_a.return_open"}
    assert open(path).read().count(".GATE(1'b1)") == 1


def test_gate_name_prefix_ties_nothing(tmp_path, capsys):
    with pytest.raises(SystemExit):
        capture_check.tie_gate_high(case("final_gates.v"), "u_core.u_chan_a.u_gate", str(tmp_path))
    assert "CAPTURE CHECK FAIL" in capsys.readouterr().out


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


# ============================================================================
# Gates seen by the capture
# ============================================================================

GATE_CELLS = ["cgate_1", "cgate_2", "cgate_3", "\\u_core.u_sched.u_gate_die.u_cell",
              "\\u_core.u_sched.u_gate_die.u_cell_1"]
GATE_KINDS = {"cgate_1": "inferred", "cgate_2": "inferred", "cgate_3": "inferred",
              "u_core.u_sched.u_gate_die": "registered"}


def gated_registers():
    rows = [("count[0]", 0, "cgate_1"), ("errors[0]", 1, "cgate_2"), ("index[0]", 2, "cgate_3"),
            ("die_state[0]", 3, "u_core.u_sched.u_gate_die.u_cell"),
            ("die_state[1]", 4, "u_core.u_sched.u_gate_die.u_cell_1"), ("free", 5, None)]
    return [Register(name, 0, index, 0, index, gate) for name, index, gate in rows]


def test_gate_names_group_the_copies_of_an_rtl_gate():
    assert capture_check.gate_group("\\u_core.u_chan_a.u_gate_word.u_cell_10") == "u_core.u_chan_a.u_gate_word"
    assert capture_check.gate_group("\\u_core.u_chan_a.u_gate_word.u_cell") == "u_core.u_chan_a.u_gate_word"
    assert capture_check.gate_group("cgate_38") == "cgate_38"


def test_closed_gate_is_seen_only_with_a_changing_register():
    # cgate_2 gates a change-enabled register: closed, its D equals its Q.
    vectors = {"gates": "00100", "loaded": "010110", "next": "110100"}
    table = capture_check.judge_gates(GATE_CELLS, GATE_KINDS, gated_registers(), vectors)
    assert table["cgate_1"].seen
    assert table["cgate_2"].closed and not table["cgate_2"].seen
    assert not table["cgate_3"].closed and not table["cgate_3"].seen
    die = table["u_core.u_sched.u_gate_die"]
    assert die.cells == ["u_core.u_sched.u_gate_die.u_cell", "u_core.u_sched.u_gate_die.u_cell_1"]
    assert (die.registers, die.changing, die.seen) == (2, 1, True)


def test_unknown_d_does_not_count_as_a_change():
    vectors = {"gates": "00000", "loaded": "000000", "next": "x0000x"}
    table = capture_check.judge_gates(GATE_CELLS, GATE_KINDS, gated_registers(), vectors)
    assert not table["cgate_1"].seen


def test_tied_gate_that_the_capture_cannot_show_fails():
    vectors = {"gates": "00100", "loaded": "010110", "next": "110100"}
    table = capture_check.judge_gates(GATE_CELLS, GATE_KINDS, gated_registers(), vectors)
    lines, unseen = capture_check.tied_gates(table, {"cgate_1": "_00092_"})
    assert unseen == []
    assert lines == ["tied gate           cgate_1 (inferred), 1 of 1 cells, enable 0, 1 registers, 1 of them "
                     "with D other than Q"]
    _, unseen = capture_check.tied_gates(table, {"cgate_2": "_00093_"})
    assert unseen == ["tied gate cgate_2 is closed with no register behind it changing at the capture edge, "
                      "so its case shows nothing"]
    _, unseen = capture_check.tied_gates(table, {"cgate_3": "_00094_"})
    assert unseen == ["tied gate cgate_3 is open at the capture edge, so its case shows nothing"]


def test_tied_cell_counts_only_its_own_registers():
    # The changing register sits on the copy u_cell_1, which stays gated.
    vectors = {"gates": "00000", "loaded": "000000", "next": "000010"}
    table = capture_check.judge_gates(GATE_CELLS, GATE_KINDS, gated_registers(), vectors)
    assert table["u_core.u_sched.u_gate_die"].seen
    _, unseen = capture_check.tied_gates(table, {"u_core.u_sched.u_gate_die.u_cell": "die_open"})
    assert unseen == ["tied gate u_core.u_sched.u_gate_die is closed with no register behind it changing at the "
                      "capture edge, so its case shows nothing"]
    _, unseen = capture_check.tied_gates(table, {"u_core.u_sched.u_gate_die.u_cell": "die_open",
                                                 "u_core.u_sched.u_gate_die.u_cell_1": "die_open"})
    assert unseen == []


# ============================================================================
# RTL gates of the reference
# ============================================================================

def test_rtl_gate_with_a_flop_enable_is_registered(tmp_path):
    netlist, _, _ = kit_netlist(case("reference_gates.v"), tmp_path)
    gate = "\\u_core.u_chan_a.u_gate_return.u_cell"
    assert capture_check.gate_kinds(netlist, [gate], {}) == {"u_core.u_chan_a.u_gate_return": "registered"}


def test_reference_rtl_gate_becomes_a_load_enable(tmp_path):
    netlist, _, _ = kit_netlist(case("reference_gates.v"), tmp_path)
    path, gates, flops = capture_check.open_rtl_gates(case("reference_gates.v"), netlist, str(tmp_path))
    text = open(path).read()
    assert (gates, flops) == (1, 2)
    assert "slgcp" not in text
    assert "sg13g2_or2_1 capture_or_0 (.A(\\u_core.u_chan_a.return_open ), .B(scan_en_core), " \
           ".X(capture_open_0));" in text
    assert "sg13g2_mux2_1 capture_mux_0 (.A0(\\u_core.u_chan_a.return_word[0] ), .A1(_17_), " \
           ".S(capture_open_0), .X(capture_next_0));" in text
    opened = kit_netlist(path, tmp_path)[0]
    assert "\\u_core.u_chan_a.return_clk" not in opened.loads
    for bit, following in ((0, "capture_next_0"), (1, "capture_next_1")):
        flop = "\\u_core.u_chan_a.return_word[{}]$_DFF_P_".format(bit)
        assert opened.net(flop, "CLK") == "core_clk_core"
        assert opened.net(flop, "D") == following


def test_reference_gate_on_a_pin_without_load_enable_stops(tmp_path):
    text = open(case("reference_gates.v")).read().replace(
        ".S(load),\n    .X(_18_)", ".S(\\u_core.u_chan_a.return_clk ),\n    .X(_18_)")
    source = tmp_path / "reference.v"
    source.write_text(text)
    netlist, _, _ = kit_netlist(str(source), tmp_path)
    with pytest.raises(SystemExit):
        capture_check.open_rtl_gates(str(source), netlist, str(tmp_path))


BENCH = """`timescale 1ns/1ps
module tb;
  logic clk = 0, scan_en = 0, open_d = 0, load = 0;
  logic [1:0] d = 0;
  wire  [2:0] gated, opened;
  int   differ = 0;
  sittellon_nb      u_gated  (.core_clk_core(clk), .scan_en_core(scan_en), .open_d(open_d), .load(load), .d(d), .q(gated));
  sittellon_nb_open u_opened (.core_clk_core(clk), .scan_en_core(scan_en), .open_d(open_d), .load(load), .d(d), .q(opened));
  always #5 clk = ~clk;
  initial begin
`ifdef STUCK
    force u_opened.capture_open_0 = 1'b1;
`endif
    repeat (400) begin
      @(negedge clk);
      #2 {scan_en, open_d, load, d} = $urandom;
      scan_en = scan_en & open_d & load;
      @(posedge clk);
      #1 if (gated !== opened) differ++;
    end
    $display("differ %0d", differ);
    $finish;
  end
endmodule
"""


def simulate_opened(tmp_path, defines):
    netlist, models, files = kit_netlist(case("reference_gates.v"), tmp_path)
    path, _, _ = capture_check.open_rtl_gates(case("reference_gates.v"), netlist, str(tmp_path))
    opened = tmp_path / "opened.v"
    opened.write_text(open(path).read().replace("module sittellon_nb(", "module sittellon_nb_open("))
    bench = tmp_path / "tb.sv"
    bench.write_text(BENCH)
    image = str(tmp_path / "tb.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "tb", "-o", image, str(bench), case("reference_gates.v"),
               str(opened), models, files["udp"]] + ["-D" + define for define in defines]
    compiled = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    assert compiled.returncode == 0, compiled.stdout
    result = subprocess.run(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=300)
    found = re.search(r"differ (\d+)", result.stdout)
    assert found, result.stdout
    return int(found.group(1))


def test_load_enable_follows_the_gate_cycle_by_cycle(tmp_path):
    assert simulate_opened(tmp_path, []) == 0


def test_load_enable_stuck_open_is_seen(tmp_path):
    assert simulate_opened(tmp_path, ["STUCK"]) > 0
