# Flat clock figure tests

from pathlib import Path

import pytest

from flat_cases import run_make, spef, write_files

# Two copies of a partition with a clk_core flop and a buffered clk_rx tree of two flops
PORT_NETLIST = """\
module dedup_port (clk_core, clk_rx, d, q, core_d, core_q);
 input clk_core;
 input clk_rx;
 input d;
 output q;
 input core_d;
 output core_q;
 wire rx_tree;
 wire n_a;
 wire n_b;
 BUFx2_ASAP7_75t_R u_rx_buf (.A(clk_rx), .Y(rx_tree));
 DFFHQNx1_ASAP7_75t_R u_rx_a (.D(d), .CLK(rx_tree), .QN(n_a));
 DFFHQNx1_ASAP7_75t_R u_rx_b (.D(n_a), .CLK(rx_tree), .QN(n_b));
 BUFx2_ASAP7_75t_R u_out (.A(n_b), .Y(q));
 DFFHQNx1_ASAP7_75t_R u_core_ff (.D(core_d), .CLK(clk_core), .QN(core_q));
endmodule
"""

# A root buffer, two regional gates under the hub's names, an ungated enable flop and one bank
TOP_NETLIST = """\
module dedup_top (clk_core, clk_rx0, clk_rx1, test_mode, en, d0, d1, q0, q1, core_q, core_q0, core_q1);
 input clk_core;
 input clk_rx0;
 input clk_rx1;
 input test_mode;
 input en;
 input d0;
 input d1;
 output q0;
 output q1;
 output core_q;
 output core_q0;
 output core_q1;
 wire clk_root;
 wire gclk_a;
 wire gclk_b;
 wire n_en;
 wire en_a;
 wire en_b;
 wire n_a;
 BUFx4_ASAP7_75t_R u_root (.A(clk_core), .Y(clk_root));
 ICGx1_ASAP7_75t_R \\u_hub/u_gate_a/u_icg  (.ENA(en_a), .SE(test_mode), .CLK(clk_root), .GCLK(gclk_a));
 ICGx1_ASAP7_75t_R \\u_hub/u_gate_b/u_icg  (.ENA(en_b), .SE(test_mode), .CLK(clk_root), .GCLK(gclk_b));
 DFFHQNx1_ASAP7_75t_R u_en_ff (.D(en), .CLK(clk_root), .QN(n_en));
 INVx1_ASAP7_75t_R u_inv_a (.A(n_en), .Y(en_a));
 BUFx2_ASAP7_75t_R u_buf_b (.A(n_en), .Y(en_b));
 DFFHQNx1_ASAP7_75t_R u_ff_a (.D(n_en), .CLK(gclk_a), .QN(n_a));
 DFFHQNx1_ASAP7_75t_R u_ff_b (.D(n_a), .CLK(gclk_b), .QN(core_q));
 fakeram_256x128 u_bank (.clk(gclk_b));
 dedup_port u_port0 (.clk_core(clk_root), .clk_rx(clk_rx0), .d(d0), .q(q0), .core_d(n_a), .core_q(core_q0));
 dedup_port u_port1 (.clk_core(clk_root), .clk_rx(clk_rx1), .d(d1), .q(q1), .core_d(n_a), .core_q(core_q1));
endmodule
"""

# Nets as (name, driver, loads), each node written as the SPEF names it
GATE_A = "u_hub/u_gate_a/u_icg"
GATE_B = "u_hub/u_gate_b/u_icg"
TOP_NETS = [
    ("clk_core", "*P clk_core I", ["*I u_root:A I"]),
    ("clk_root", "*I u_root:Y O", [f"*I {GATE_A}:CLK I", f"*I {GATE_B}:CLK I", "*I u_en_ff:CLK I",
                                   "*I u_port0:clk_core I", "*I u_port1:clk_core I"]),
    ("gclk_a", f"*I {GATE_A}:GCLK O", ["*I u_ff_a:CLK I"]),
    ("gclk_b", f"*I {GATE_B}:GCLK O", ["*I u_ff_b:CLK I", "*I u_bank:clk I"]),
    ("test_mode", "*P test_mode I", [f"*I {GATE_A}:SE I", f"*I {GATE_B}:SE I"]),
    ("en", "*P en I", ["*I u_en_ff:D I"]),
    ("n_en", "*I u_en_ff:QN O", ["*I u_inv_a:A I", "*I u_buf_b:A I", "*I u_ff_a:D I"]),
    ("en_a", "*I u_inv_a:Y O", [f"*I {GATE_A}:ENA I"]),
    ("en_b", "*I u_buf_b:Y O", [f"*I {GATE_B}:ENA I"]),
    ("n_a", "*I u_ff_a:QN O", ["*I u_ff_b:D I", "*I u_port0:core_d I", "*I u_port1:core_d I"]),
    ("core_q", "*I u_ff_b:QN O", ["*P core_q O"]),
    ("clk_rx0", "*P clk_rx0 I", ["*I u_port0:clk_rx I"]),
    ("clk_rx1", "*P clk_rx1 I", ["*I u_port1:clk_rx I"]),
    ("d0", "*P d0 I", ["*I u_port0:d I"]),
    ("d1", "*P d1 I", ["*I u_port1:d I"]),
    ("q0", "*I u_port0:q O", ["*P q0 O"]),
    ("q1", "*I u_port1:q O", ["*P q1 O"]),
    ("core_q0", "*I u_port0:core_q O", ["*P core_q0 O"]),
    ("core_q1", "*I u_port1:core_q O", ["*P core_q1 O"]),
]

PORT_NETS = [
    ("clk_rx", "*P clk_rx I", ["*I u_rx_buf:A I"]),
    ("rx_tree", "*I u_rx_buf:Y O", ["*I u_rx_a:CLK I", "*I u_rx_b:CLK I"]),
    ("d", "*P d I", ["*I u_rx_a:D I"]),
    ("n_a", "*I u_rx_a:QN O", ["*I u_rx_b:D I"]),
    ("n_b", "*I u_rx_b:QN O", ["*I u_out:A I"]),
    ("q", "*I u_out:Y O", ["*P q O"]),
    ("clk_core", "*P clk_core I", ["*I u_core_ff:CLK I"]),
    ("core_d", "*P core_d I", ["*I u_core_ff:D I"]),
    ("core_q", "*I u_core_ff:QN O", ["*P core_q O"]),
]

# Both modes, with the clk_core period and any exception as fields
SDC = """\
create_clock -name clk_core -period {period} [get_ports clk_core]
foreach clock {{clk_rx0 clk_rx1}} {{
  create_clock -name $clock -period 2000 [get_ports $clock]
}}
if {{[info exists ::clock_tree_built] && $::clock_tree_built}} {{
  set_propagated_clock [all_clocks]
}}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis {test_mode} [get_ports test_mode]
set_input_delay 100 -clock clk_core [get_ports en]
set_input_delay 100 -clock clk_rx0 [get_ports d0]
set_input_delay 100 -clock clk_rx1 [get_ports d1]
set_output_delay 100 -clock clk_rx0 [get_ports q0]
set_output_delay 100 -clock clk_rx1 [get_ports q1]
set_output_delay 100 -clock clk_core [get_ports {{core_q core_q0 core_q1}}]
{exception}
"""

LIMITS = {
    "insertion": 590, "skew": 300, "gate_arrival": 150, "gate_spread": 30,
    "window_min": 0, "window_max": 300, "enable_slack": 0,
}


def limits(**changes):
    """Write a limits file, with None to leave a limit out."""
    values = dict(LIMITS, **changes)
    return "".join(f"set limit({name}) {value}\n" for name, value in values.items() if value is not None)


@pytest.fixture
def design(tmp_path):
    """Give the files of a design whose clocks meet every limit, by name."""
    files = {
        "FLAT_TOP_NETLIST": ("top.v", TOP_NETLIST),
        "FLAT_PORT_NETLIST": ("port.v", PORT_NETLIST),
        "FLAT_TOP_SPEF": ("top.spef", spef("dedup_top", TOP_NETS)),
        "FLAT_PORT_SPEF": ("port.spef", spef("dedup_port", PORT_NETS)),
        "FLAT_func_SDC": ("func.sdc", SDC.format(period=1000, test_mode=0, exception="")),
        "FLAT_shift_SDC": ("shift.sdc", SDC.format(period=1000, test_mode=1, exception="")),
        "FLAT_CLOCK_LIMITS": ("limits.tcl", limits()),
    }
    return write_files(tmp_path, files)


def run_clocks(tmp_path, files, session="slow_func"):
    """Measure one session's clock figures through the make rule, and give its output and report."""
    folder = tmp_path / "flat"
    settings = [f"{name}={value}" for name, value in files.items()]
    report = folder / "clocks" / session / "clock_report.txt"
    status, output = run_make(report, report.parent / "clocks.log",
                              [f"FLAT={folder}", "FLAT_PORTS=0 1", "FLAT_GATES=2", "FLAT_BANKS=1", "THREADS=2",
                               *settings])
    return status, output, report.read_text() if report.exists() else ""


def figure_line(report, name):
    """Give the report's line of one figure."""
    lines = [line for line in report.split("\n") if line.startswith(name + " ")]
    assert len(lines) == 1, f"{name} appears {len(lines)} times"
    return lines[0]


@pytest.mark.parametrize("session", ["slow_func", "slow_shift", "fast_func", "fast_shift"])
def test_every_session_passes(tmp_path, design, session):
    status, output, report = run_clocks(tmp_path, design, session)
    assert status == 0
    assert "flat: PASS, clock figures within their limits" in output
    assert "6 clock pins of clk_core: 3 top flops, 1 banks, 2 flops in the partitions" in report
    assert report.rstrip().split("\n")[-1] == "PASS"
    for check in ["setup", "hold"]:
        line = figure_line(report, f"{GATE_A}/ENA {check}")
        assert line.endswith("PASS" if session.endswith("func") else "not judged, test_mode holds the gate open")
    window = figure_line(report, "nominal leaf window, latest")
    assert window.endswith("PASS" if session.startswith("slow") else "not judged, the window is a budget at SS")


def test_missing_window_limit_fails(tmp_path, design):
    Path(design["FLAT_CLOCK_LIMITS"]).write_text(limits(window_min=None))
    status, output, _ = run_clocks(tmp_path, design)
    assert status != 0
    assert f"flat: FAIL {design['FLAT_CLOCK_LIMITS']} sets no limit(window_min)" in output


def test_window_fails_at_slow(tmp_path, design):
    Path(design["FLAT_CLOCK_LIMITS"]).write_text(limits(window_max=10))
    status, output, report = run_clocks(tmp_path, design)
    assert status != 0
    assert figure_line(report, "nominal leaf window, latest").endswith("limit   10.0 ps  FAIL")
    assert "flat: FAIL, 1 clock figures outside their limits" in output


def test_window_not_judged_at_fast(tmp_path, design):
    Path(design["FLAT_CLOCK_LIMITS"]).write_text(limits(window_max=10))
    status, _, report = run_clocks(tmp_path, design, "fast_func")
    assert status == 0
    assert figure_line(report, "nominal leaf window, latest").endswith("not judged, the window is a budget at SS")


@pytest.mark.parametrize("session", ["fast_func", "fast_shift"])
def test_insertion_fails_at_fast(tmp_path, design, session):
    Path(design["FLAT_CLOCK_LIMITS"]).write_text(limits(insertion=5, gate_arrival=5))
    status, output, report = run_clocks(tmp_path, design, session)
    assert status != 0
    assert figure_line(report, "clk_core insertion, latest leaf, late derate").endswith("limit    5.0 ps  FAIL")
    assert figure_line(report, "gate clock pins, latest, late derate").endswith("limit    5.0 ps  FAIL")


def test_enable_setup_fails(tmp_path, design):
    Path(design["FLAT_func_SDC"]).write_text(SDC.format(period=60, test_mode=0, exception=""))
    status, output, report = run_clocks(tmp_path, design)
    assert status != 0
    assert figure_line(report, f"{GATE_A}/ENA setup").endswith("floor    0.0 ps  FAIL")
    assert f"worst enable setup path from u_en_ff to {GATE_B}/ENA" in report


def test_enable_not_judged_in_shift(tmp_path, design):
    Path(design["FLAT_shift_SDC"]).write_text(SDC.format(period=60, test_mode=1, exception=""))
    status, _, report = run_clocks(tmp_path, design, "slow_shift")
    assert status == 0
    line = figure_line(report, f"{GATE_A}/ENA setup")
    assert line.endswith("not judged, test_mode holds the gate open")
    assert float(line.split()[2]) < 0


@pytest.mark.parametrize("exception", [
    f"set_multicycle_path 2 -setup -to [get_pins {GATE_A}/ENA]",
    f"set_max_delay 900 -to [get_pins {GATE_A}/ENA]",
])
def test_enable_exception_fails(tmp_path, design, exception):
    Path(design["FLAT_func_SDC"]).write_text(SDC.format(period=1000, test_mode=0, exception=exception))
    status, output, report = run_clocks(tmp_path, design)
    assert status != 0
    assert f"FAIL: {GATE_A}/ENA setup path from u_en_ff" in report
    assert "so an exception bounds it" in report
    assert f"FAIL: {GATE_B}/ENA" not in report


def test_enable_false_path_fails(tmp_path, design):
    exception = f"set_false_path -to [get_pins {GATE_B}/ENA]"
    Path(design["FLAT_func_SDC"]).write_text(SDC.format(period=1000, test_mode=0, exception=exception))
    status, output, _ = run_clocks(tmp_path, design)
    assert status != 0
    assert f"flat: FAIL {GATE_B}/ENA has no timed max path" in output
