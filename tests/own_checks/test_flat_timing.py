import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "flat_timing.tcl"

BLOCK = """module tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_R u_invert (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk), .D(n2), .QN(q));
endmodule
"""
TOP = """module tiny_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire middle;
  tile u_slice_0 (.clk(clk), .d(d), .q(middle));
  tile u_slice_1 (.clk(clk), .d(middle), .q(q));
endmodule
"""
SPEF_HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "tiny"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "none"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""


def d_net(name, driver, loads):
    nodes = [pin.split()[1] for pin in [driver] + loads]
    resistors = [f"{index} {nodes[0]} {node} 1.0" for index, node in enumerate(nodes[1:], 1)]
    lines = [f"*D_NET {name} 0.5", "*CONN", driver] + loads + ["*CAP", f"1 {nodes[1]} 0.5", "*RES"] + resistors + ["*END", ""]
    return "\n".join(lines) + "\n"


BLOCK_NETS = [("clk", "*P clk I", ["*I u_first:CLK I", "*I u_second:CLK I"]),
              ("d", "*P d I", ["*I u_first:D I"]),
              ("n1", "*I u_first:QN O", ["*I u_invert:A I"]),
              ("n2", "*I u_invert:Y O", ["*I u_second:D I"]),
              ("q", "*I u_second:QN O", ["*P q O"])]
TOP_NETS = [("clk", "*P clk I", ["*I u_slice_0:clk I", "*I u_slice_1:clk I"]),
            ("d", "*P d I", ["*I u_slice_0:d I"]),
            ("middle", "*I u_slice_0:q O", ["*I u_slice_1:d I"]),
            ("q", "*I u_slice_1:q O", ["*P q O"])]
BLOCK_SPEF = SPEF_HEADER + "".join(d_net(*net) for net in BLOCK_NETS)
TOP_SPEF = SPEF_HEADER + "".join(d_net(*net) for net in TOP_NETS)


def sdc(period):
    return (f"create_clock -name clk -period {period} [get_ports clk]\n"
            "set_input_delay -max 0 -clock clk [get_ports d]\nset_input_delay -min 100 -clock clk [get_ports d]\n"
            "set_output_delay -max 0 -clock clk [get_ports q]\nset_output_delay -min 0 -clock clk [get_ports q]\n")


def inputs(tmp_path, period, corner="SS", block_spef=None):
    files = {"top.v": TOP, "block.v": BLOCK, "top.spef": TOP_SPEF, "block.spef": block_spef or BLOCK_SPEF,
             "func.sdc": sdc(period)}
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    return dict(os.environ, FLAT_MODE="func", FLAT_CORNER=corner, FLAT_TOP="tiny_top", FLAT_BLOCK="tile", FLAT_REPORT_DIR=str(tmp_path / "reports"),
                FLAT_SDC=str(tmp_path / "func.sdc"), FLAT_TOP_NETLIST=str(tmp_path / "top.v"),
                FLAT_BLOCK_NETLIST=str(tmp_path / "block.v"), FLAT_TOP_SPEF_SS=str(tmp_path / "top.spef"),
                FLAT_TOP_SPEF_FF=str(tmp_path / "top.spef"), FLAT_BLOCK_SPEF_SS=str(tmp_path / "block.spef"),
                FLAT_BLOCK_SPEF_FF=str(tmp_path / "block.spef"))


def run_check(environment):
    return subprocess.run(["sta", "-no_splash", "-exit", str(CHECK)], env=environment, capture_output=True, text=True)


def test_relaxed_clock_passes(tmp_path):
    result = run_check(inputs(tmp_path, 1000))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pass tiny_top func setup SS" in result.stdout
    assert "2 copies of tile" in result.stdout
    assert "pass tiny_top func SS annotation" in result.stdout
    assert (tmp_path / "reports" / "func_hold_SS.rpt").exists()


def test_fast_corner_times_hold_only(tmp_path):
    result = run_check(inputs(tmp_path, 1000, corner="FF"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pass tiny_top func hold FF" in result.stdout
    assert "setup" not in result.stdout
    assert (tmp_path / "reports" / "func_hold_FF.rpt").exists()


def test_unannotated_net_fails(tmp_path):
    block_spef = SPEF_HEADER + "".join(d_net(*net) for net in BLOCK_NETS if net[0] != "n1")
    result = run_check(inputs(tmp_path, 1000, block_spef=block_spef))
    assert result.returncode == 1
    assert "FAIL tiny_top func SS annotation: 2 loaded drivers unannotated, 0 partially" in result.stdout
    assert "u_first/QN" in result.stdout
    assert "dead drivers" not in result.stdout


def test_port_without_parasitics_fails(tmp_path):
    environment = inputs(tmp_path, 1000)
    top_spef = SPEF_HEADER + "".join(d_net(*net) for net in TOP_NETS if net[0] != "d")
    (tmp_path / "top.spef").write_text(top_spef)
    result = run_check(environment)
    assert result.returncode == 1
    assert "FAIL tiny_top func SS annotation: 0 loaded drivers unannotated, 1 partially, first d " in result.stdout


def test_partially_annotated_net_fails(tmp_path):
    open_net = "*D_NET n2 0.5\n*CONN\n*I u_invert:Y O\n*CAP\n1 u_invert:Y 0.5\n*END\n\n"
    block_spef = SPEF_HEADER + "".join(d_net(*net) if net[0] != "n2" else open_net for net in BLOCK_NETS)
    result = run_check(inputs(tmp_path, 1000, block_spef=block_spef))
    assert result.returncode == 1
    assert "FAIL tiny_top func SS annotation: 0 loaded drivers unannotated, 2 partially" in result.stdout
    assert "u_slice_0/u_invert/Y" in result.stdout


def test_dead_driver_is_listed_and_passes(tmp_path):
    environment = inputs(tmp_path, 1000)
    block = BLOCK.replace("  wire n2;\n", "  wire n2;\n  wire spare;\n")
    block = block.replace("endmodule", "  INVx1_ASAP7_75t_R u_spare (.A(n1), .Y(spare));\nendmodule")
    (tmp_path / "block.v").write_text(block)
    nets = [net if net[0] != "n1" else ("n1", "*I u_first:QN O", ["*I u_invert:A I", "*I u_spare:A I"]) for net in BLOCK_NETS]
    (tmp_path / "block.spef").write_text(SPEF_HEADER + "".join(d_net(*net) for net in nets))
    result = run_check(environment)
    assert result.returncode == 0
    assert "note tiny_top func SS dead drivers: 2 drive no load and have no wire, 1 in u_slice_0, 1 in u_slice_1" in result.stdout
    assert "pass tiny_top func SS annotation: every loaded driver annotated" in result.stdout
    listing = (tmp_path / "reports" / "func_dead_drivers_SS.rpt").read_text().split()
    assert listing == ["u_slice_0/u_spare/Y", "u_slice_1/u_spare/Y"]
    assert "pass tiny_top func setup SS" in result.stdout


def test_unmatched_spef_name_fails(tmp_path):
    nets = [net if net[0] != "n2" else ("n2", "*I u_invert:Y O", ["*I u_second:D I", "*I u_ghost:A I"]) for net in BLOCK_NETS]
    block_spef = SPEF_HEADER + "".join(d_net(*net) for net in nets)
    result = run_check(inputs(tmp_path, 1000, block_spef=block_spef))
    assert result.returncode == 1
    assert "FAIL tiny_top func SS parasitics: 4 warnings from the SPEF reader" in result.stdout
    assert "u_ghost" in (tmp_path / "reports" / "func_spef_SS.log").read_text()


def test_unparsed_annotation_report_fails(tmp_path):
    environment = inputs(tmp_path, 1000)
    wrapper = tmp_path / "wrapper.tcl"
    wrapper.write_text("proc report_parasitic_annotation {args} {\n"
                       "  set report [open [lindex $args end] w]\n"
                       "  puts $report \"Found 0 unannotated drivers.\\nunexpected line\\nFound 0 partially unannotated drivers.\"\n"
                       "  close $report\n"
                       "}\n"
                       f"source {CHECK}\n")
    result = subprocess.run(["sta", "-no_splash", "-exit", str(wrapper)], env=environment, capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL tiny_top func SS: the annotation report" in result.stdout


def test_unknown_corner_fails(tmp_path):
    result = run_check(inputs(tmp_path, 1000, corner="TT"))
    assert result.returncode == 1
    assert "FAIL FLAT_CORNER" in result.stdout


def test_negative_setup_slack_fails(tmp_path):
    result = run_check(inputs(tmp_path, 20))
    assert result.returncode == 1
    assert "FAIL tiny_top func setup SS" in result.stdout


def test_unclocked_design_fails(tmp_path):
    environment = inputs(tmp_path, 1000)
    (tmp_path / "func.sdc").write_text("set_load 1 [get_ports q]\n")
    result = run_check(environment)
    assert result.returncode == 1
    assert "no timed path" in result.stdout


def test_missing_inputs_fail(tmp_path):
    for name in ("FLAT_TOP_NETLIST", "FLAT_BLOCK_SPEF_SS", "FLAT_SDC"):
        environment = inputs(tmp_path, 1000)
        environment[name] = str(tmp_path / "none")
        result = run_check(environment)
        assert result.returncode == 1, name
        assert f"FAIL {name}" in result.stdout
    environment = inputs(tmp_path, 1000)
    del environment["FLAT_MODE"]
    assert run_check(environment).returncode == 1
    environment = inputs(tmp_path, 1000)
    environment["FLAT_BLOCK"] = "other"
    assert run_check(environment).returncode == 1
