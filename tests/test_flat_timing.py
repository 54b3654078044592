# Flat timing tests

from pathlib import Path

import pytest

from flat_cases import run_make, spef, write_files

# Two copies of a small partition under a top with one buffer of its own
PORT_NETLIST = """\
module dedup_port (clk_rx, d, q);
 input clk_rx;
 input d;
 output q;
 wire n_d;
 wire n_q;
 BUFx2_ASAP7_75t_R u_in (.A(d), .Y(n_d));
 DFFHQNx1_ASAP7_75t_R u_ff (.D(n_d), .CLK(clk_rx), .QN(n_q));
 BUFx2_ASAP7_75t_R u_out (.A(n_q), .Y(q));
endmodule
"""

TOP_NETLIST = """\
module dedup_top (clk_rx0, clk_rx1, d0, d1, q0, q1);
 input clk_rx0;
 input clk_rx1;
 input d0;
 input d1;
 output q0;
 output q1;
 wire n_d0;
 BUFx2_ASAP7_75t_R u_buf (.A(d0), .Y(n_d0));
 dedup_port u_port0 (.clk_rx(clk_rx0), .d(n_d0), .q(q0));
 dedup_port u_port1 (.clk_rx(clk_rx1), .d(d1), .q(q1));
endmodule
"""

# Nets as (name, driver, load), each node written as the SPEF names it
TOP_NETS = [
    ("clk_rx0", "*P clk_rx0 I", "*I u_port0:clk_rx I"),
    ("clk_rx1", "*P clk_rx1 I", "*I u_port1:clk_rx I"),
    ("d0", "*P d0 I", "*I u_buf:A I"),
    ("n_d0", "*I u_buf:Y O", "*I u_port0:d I"),
    ("d1", "*P d1 I", "*I u_port1:d I"),
    ("q0", "*I u_port0:q O", "*P q0 O"),
    ("q1", "*I u_port1:q O", "*P q1 O"),
]

PORT_NETS = [
    ("clk_rx", "*P clk_rx I", "*I u_ff:CLK I"),
    ("d", "*P d I", "*I u_in:A I"),
    ("n_d", "*I u_in:Y O", "*I u_ff:D I"),
    ("n_q", "*I u_ff:QN O", "*I u_out:A I"),
    ("q", "*I u_out:Y O", "*P q O"),
]

SDC = """\
foreach clock {{clk_rx0 clk_rx1}} {{
  create_clock -name $clock -period 1000 [get_ports $clock]
}}
if {{[info exists ::clock_tree_built] && $::clock_tree_built}} {{
  set_propagated_clock [all_clocks]
}}
set_input_delay 100 -clock clk_rx0 [get_ports d0]
set_input_delay 100 -clock clk_rx1 [get_ports d1]
set_output_delay {output} -clock clk_rx0 [get_ports q0]
set_output_delay {output} -clock clk_rx1 [get_ports q1]
"""


@pytest.fixture
def design(tmp_path):
    """Give the files of a design that meets timing, by name."""
    files = {
        "FLAT_TOP_NETLIST": ("top.v", TOP_NETLIST),
        "FLAT_PORT_NETLIST": ("port.v", PORT_NETLIST),
        "FLAT_TOP_SPEF": ("top.spef", spef("dedup_top", TOP_NETS)),
        "FLAT_PORT_SPEF": ("port.spef", spef("dedup_port", PORT_NETS)),
        "FLAT_func_SDC": ("func.sdc", SDC.format(output=100)),
    }
    return write_files(tmp_path, files)


def run_flat(tmp_path, files, session="slow_func"):
    """Time one corner in mode func through the make rule, and give its output."""
    folder = tmp_path / "flat"
    settings = [f"{name}={value}" for name, value in files.items()]
    return run_make(folder / session / "summary.txt", folder / session / "timing.log",
                    [f"FLAT={folder}", "FLAT_PORTS=0 1", "FLAT_GATES=0", "THREADS=2", *settings])


def test_two_copies_pass(tmp_path, design):
    status, output = run_flat(tmp_path, design)
    assert status == 0
    assert "flat: PASS slow/func" in output
    assert "unannotated drivers of loaded nets: 0 0 0" in output
    summary = (tmp_path / "flat" / "slow_func" / "summary.txt").read_text()
    assert summary.split("\n")[1].split()[:2] == ["clk_rx0", "setup"]


def test_spef_of_the_other_level_fails(tmp_path, design):
    design["FLAT_TOP_SPEF"] = design["FLAT_PORT_SPEF"]
    status, output = run_flat(tmp_path, design)
    assert status != 0
    assert "is the SPEF of dedup_port, not of dedup_top" in output


def test_missing_input_fails(tmp_path, design):
    design["FLAT_PORT_NETLIST"] = str(tmp_path / "absent.v")
    status, output = run_flat(tmp_path, design)
    assert status != 0
    assert f"flat: FAIL missing input {tmp_path / 'absent.v'}" in output


def test_unannotated_nets_fail(tmp_path, design):
    Path(design["FLAT_PORT_SPEF"]).write_text(spef("dedup_port", PORT_NETS[:1]))
    design["FLAT_UNANNOTATED_LIMIT"] = "1"
    status, output = run_flat(tmp_path, design)
    assert status != 0
    assert "flat: FAIL slow/func, 2 drivers of loaded nets in u_port0 have no parasitics, limit 1" in output


def test_timer_warning_fails(tmp_path, design):
    # The two unannotated drivers of each copy pass the default limit, and the nets through the partition's
    # ports, which the annotation report leaves out, draw the timer's warning.
    Path(design["FLAT_PORT_SPEF"]).write_text(spef("dedup_port", PORT_NETS[:1]))
    status, output = run_flat(tmp_path, design)
    assert status != 0
    assert "flat: FAIL slow/func, the timer warned" in output


@pytest.mark.parametrize("session", ["slow_func", "typical_func"])
def test_negative_slack_fails(tmp_path, design, session):
    Path(design["FLAT_func_SDC"]).write_text(SDC.format(output=990))
    status, output = run_flat(tmp_path, design, session)
    assert status != 0
    assert f"flat: FAIL {session.replace('_', '/')}, negative slack in" in output


def test_typical_corner_reads_its_own_libraries(tmp_path, design):
    status, output = run_flat(tmp_path, design, "typical_func")
    assert status == 0
    assert "flat: PASS typical/func" in output
    libraries = [line.split()[-1] for line in output.split("\n") if line.startswith("flat: typical/func, library ")]
    assert len(libraries) == 16
    assert all("_TT_nldm_" in name for name in libraries[:-1])
    assert libraries[-1] == "fakeram_256x128.lib"


# A spare flop, whose clock and data a tie cell holds low, and the same flop behind a buffer
SPARE_CELLS = """\
 wire n_tie;
 TIELOx1_ASAP7_75t_R spare_0_TIELOx1 (.L(n_tie));
 DFFHQNx1_ASAP7_75t_R spare_0_DFFHQNx1 (.D(n_tie), .CLK({clock}));
"""


def with_spare(design, clock):
    text = Path(design["FLAT_PORT_NETLIST"]).read_text()
    cells = SPARE_CELLS.format(clock=clock)
    nets = PORT_NETS + [("n_tie", "*I spare_0_TIELOx1:L O", ["*I spare_0_DFFHQNx1:D I"])]
    if clock != "n_tie":
        cells += f" wire {clock};\n BUFx2_ASAP7_75t_R spare_0_BUFx2 (.A(n_tie), .Y({clock}));\n"
        nets = PORT_NETS + [("n_tie", "*I spare_0_TIELOx1:L O", ["*I spare_0_DFFHQNx1:D I", "*I spare_0_BUFx2:A I"]),
                            (clock, f"*I spare_0_BUFx2:Y O", f"*I spare_0_DFFHQNx1:CLK I")]
    else:
        nets[-1] = ("n_tie", "*I spare_0_TIELOx1:L O", ["*I spare_0_DFFHQNx1:D I", "*I spare_0_DFFHQNx1:CLK I"])
    Path(design["FLAT_PORT_NETLIST"]).write_text(text.replace("endmodule", cells + "endmodule"))
    Path(design["FLAT_PORT_SPEF"]).write_text(spef("dedup_port", nets))


def test_spare_flop_held_by_a_tie_cell_passes(tmp_path, design):
    with_spare(design, "n_tie")
    status, output = run_flat(tmp_path, design)
    assert status == 0
    assert "flat: PASS slow/func" in output
    assert ("a clock arrives at each of 2 register clock pins, and a tie cell holds 2 more, "
            "u_port0/spare_0_DFFHQNx1/CLK the first") in output


def test_flop_held_through_a_buffer_fails(tmp_path, design):
    with_spare(design, "n_held")
    status, output = run_flat(tmp_path, design)
    assert status != 0
    assert "flat: FAIL slow/func, no clock arrives at 2 of 4 register clock pins" in output
