#!/usr/bin/env python3
# Layout check cases

from pathlib import Path

HERE = Path(__file__).resolve().parent
DBU = 1000
SITE = (0.054, 0.27)

CELLS = {
    "TAPCELL_ASAP7_75t_R": ("CORE WELLTAP", 0.108, {}),
    "FILLER_ASAP7_75t_R": ("CORE SPACER", 0.108, {}),
    "DECAPx1_ASAP7_75t_R": ("CORE SPACER", 0.216, {}),
    "TIELOx1_ASAP7_75t_R": ("CORE TIELOW", 0.162, {"L": "OUTPUT"}),
    "BUFx2_ASAP7_75t_R": ("CORE", 0.27, {"A": "INPUT", "Y": "OUTPUT"}),
    "INVx1_ASAP7_75t_R": ("CORE", 0.162, {"A": "INPUT", "Y": "OUTPUT"}),
    "NAND2xp5_ASAP7_75t_R": ("CORE", 0.162, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "SDFHx1_ASAP7_75t_R": ("CORE", 1.35, {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT", "QN": "OUTPUT"}),
    "DFFHQNx1_ASAP7_75t_R": ("CORE", 1.08, {"CLK": "INPUT", "D": "INPUT", "QN": "OUTPUT"}),
    "DFFASRHQNx1_ASAP7_75t_R": ("CORE", 1.404, {"CLK": "INPUT", "D": "INPUT", "RESETN": "INPUT", "SETN": "INPUT",
                                                "QN": "OUTPUT"}),
}

PORT_SIZE = (20.0, 30.0)
STREAM_PINS = [("s_axis_tvalid", "INPUT"), ("s_axis_tdata[0]", "INPUT"), ("s_axis_tready", "OUTPUT"),
               ("clk_rx", "INPUT"), ("rst_rx_n", "INPUT")]
SPINE_PINS = [("sig_valid", "OUTPUT"), ("sig_ready", "INPUT"), ("sig_data[0]", "OUTPUT"), ("clk_core", "INPUT"),
              ("rst_core_n", "INPUT"), ("core_wake", "OUTPUT"), ("flush_req_rx", "OUTPUT"),
              ("flush_busy_core", "OUTPUT"), ("cfg_strip_en", "INPUT"), ("evt_packet", "OUTPUT"),
              ("scan_en", "INPUT"), ("test_mode", "INPUT"), ("scan_in_rx", "INPUT"), ("scan_out_rx", "OUTPUT"),
              ("scan_in_core", "INPUT"), ("scan_out_core", "OUTPUT")]

BANK_SIZE = (4.0, 10.0)
BANK_PINS = [("rd_out[0]", "OUTPUT", 0.5), ("wd_in[0]", "INPUT", 1.0), ("addr_in[0]", "INPUT", 8.5),
             ("we_in", "INPUT", 9.0), ("ce_in", "INPUT", 9.3), ("clk", "INPUT", 9.6)]


def um(value):
    return round(value * DBU)


def lef_pin(name, direction, rect, layer, use="SIGNAL"):
    return [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
            f"      LAYER {layer} ;", "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect), "    END",
            f"  END {name}"]


def lef_macro(name, kind, width, height, pins):
    lines = [f"MACRO {name}", f"  CLASS {kind} ;", "  ORIGIN 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;"]
    for pin in pins:
        lines += pin
    return lines + [f"END {name}", ""]


# Write the technology and cell views

def write_lefs():
    folder = HERE / "lef"
    folder.mkdir(exist_ok=True)
    tech = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS", ""]
    for level in range(1, 10):
        tech += [f"LAYER M{level}", "  TYPE ROUTING ;", f"  DIRECTION {'HORIZONTAL' if level % 2 else 'VERTICAL'} ;",
                 f"END M{level}", ""]
        if level < 9:
            tech += [f"LAYER V{level}", "  TYPE CUT ;", f"END V{level}", ""]
    tech += ["SITE asap7sc7p5t", "  CLASS CORE ;", f"  SIZE {SITE[0]} BY {SITE[1]} ;", "END asap7sc7p5t", "",
             "END LIBRARY"]
    (folder / "tech.lef").write_text("\n".join(tech) + "\n")

    cells = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', ""]
    for name, (kind, width, pins) in CELLS.items():
        cells += [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {width} BY {SITE[1]} ;", "  SITE asap7sc7p5t ;"]
        for pin, direction in pins.items():
            cells += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", f"  END {pin}"]
        cells += [f"END {name}", ""]
    (folder / "cells.lef").write_text("\n".join(cells + ["END LIBRARY"]) + "\n")

    width, height = BANK_SIZE
    pins = [lef_pin(name, direction, (0, y, 0.024, y + 0.024), "M4") for name, direction, y in BANK_PINS]
    pins.append(lef_pin("VDD", "INOUT", (1.0, 2.0, 3.0, 2.1), "M4", "POWER"))
    bank = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', ""] + lef_macro("fakeram_256x128", "BLOCK", width, height, pins)
    (folder / "fakeram_256x128.lef").write_text("\n".join(bank + ["END LIBRARY"]) + "\n")

    # Keep the partition apart from the cell views, as the flow does
    width, height = PORT_SIZE
    pins = [lef_pin(name, direction, (1.0 + 0.5 * k, 0, 1.024 + 0.5 * k, 0.2), "M5")
            for k, (name, direction) in enumerate(STREAM_PINS)]
    pins += [lef_pin(name, direction, (1.0 + 0.5 * k, height - 0.2, 1.024 + 0.5 * k, height), "M5")
             for k, (name, direction) in enumerate(SPINE_PINS)]
    port = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', ""] + lef_macro("dedup_port", "BLOCK", width, height, pins)
    (HERE / "dedup_port.lef").write_text("\n".join(port + ["END LIBRARY"]) + "\n")


class Def:
    def __init__(self, design, die):
        self.design = design
        self.die = die
        self.rows = []
        self.components = []
        self.pins = []
        self.nets = {}
        self.special = []
        self.vias = []
        self.blockages = []

    def row(self, x, y, sites, rows):
        self.rows.append(f"ROW ROW_{len(self.rows)} asap7sc7p5t {um(x)} {um(y)} N DO {sites} BY {rows} "
                         f"STEP {um(SITE[0])} {um(SITE[1])} ;")

    def place(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append(f"    - {name} {master} + {status} ( {um(x)} {um(y)} ) {orient} ;")

    def pin(self, name, direction, edge, along, use="SIGNAL"):
        width, height = self.die
        if edge in ("north", "south"):
            layer, shape = "M5", "( -12 -42 ) ( 12 42 )"
            x, y = um(along), (42 if edge == "south" else um(height) - 42)
        else:
            layer, shape = "M4", "( -42 -12 ) ( 42 12 )"
            x, y = (42 if edge == "west" else um(width) - 42), um(along)
        self.pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}\n"
                         f"      + PORT\n        + LAYER {layer} {shape}\n        + PLACED ( {x} {y} ) N ;")

    def supply(self, name, use, layer, x, y, half_width, half_height):
        self.pins.append(f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}\n"
                         f"      + PORT\n        + LAYER {layer} ( {-um(half_width)} {-um(half_height)} ) "
                         f"( {um(half_width)} {um(half_height)} )\n        + FIXED ( {um(x)} {um(y)} ) N ;")

    def connect(self, net, *terminals, routing=""):
        self.nets.setdefault(net, ["", []])[1].extend(terminals)
        if routing:
            self.nets[net][0] = routing

    def text(self):
        width, height = self.die
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.design} ;",
                 f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {um(width)} {um(height)} ) ;"]
        lines += self.rows
        if self.vias:
            lines += [f"VIAS {len(self.vias)} ;"] + self.vias + ["END VIAS"]
        lines += [f"COMPONENTS {len(self.components)} ;"] + self.components + ["END COMPONENTS"]
        lines += [f"PINS {len(self.pins)} ;"] + self.pins + ["END PINS"]
        if self.blockages:
            lines += [f"BLOCKAGES {len(self.blockages)} ;"] + self.blockages + ["END BLOCKAGES"]
        if self.special:
            lines += [f"SPECIALNETS {len(self.special)} ;"] + self.special + ["END SPECIALNETS"]
        lines.append(f"NETS {len(self.nets)} ;")
        for net, (routing, terminals) in sorted(self.nets.items()):
            joined = " ".join(f"( {component} {pin} )" for component, pin in terminals)
            lines.append(f"    - {net} {joined}{routing} + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"


def chain(design, scan_in, scan_out, flops, clock, buffer=None):
    first = ("PIN", scan_in)
    if buffer:
        design.connect(scan_in, first, (buffer, "A"))
        design.connect(f"{buffer}_out", (buffer, "Y"), (flops[0], "SI"))
    else:
        design.connect(scan_in, first, (flops[0], "SI"))
    for flop, following in zip(flops, flops[1:]):
        design.connect(f"scan_link_{len(design.nets)}", (flop, "QN"), (following, "SI"))
    design.connect(scan_out, (flops[-1], "QN"), ("PIN", scan_out))
    for flop in flops:
        design.connect(clock, (flop, "CLK"))
        design.connect("scan_en", (flop, "SE"))


# Write the partition

def write_port():
    design = Def("dedup_port", (5.4, 5.4))
    design.row(1.08, 1.08, 60, 12)

    # Place two chains, the reset synchronizers and the buffers
    rx = ["u_input/beat_q\\[0\\]$_DFF_P_", "u_input/beat_q\\[1\\]$_DFF_P_",
          "u_fifo/u_sync_flush_ack/meta_q$_DFF_P_", "u_fifo/u_sync_flush_ack/sync_q$_DFF_P_",
          "u_input/beat_q\\[2\\]$_DFF_P_", "u_input/beat_q\\[3\\]$_DFF_P_", "u_input/beat_q\\[4\\]$_DFF_P_"]
    core = ["u_core_side/sig_data\\[0\\]$_DFFE_PP_", "u_core_side/u_sync_flush_req/meta_q$_DFF_P_",
            "u_core_side/u_sync_flush_req/sync_q$_DFF_P_", "u_core_side/sig_data\\[1\\]$_DFFE_PP_",
            "u_core_side/sig_data\\[2\\]$_DFFE_PP_", "u_core_side/sig_data\\[3\\]$_DFFE_PP_",
            "u_core_side/sig_data\\[4\\]$_DFFE_PP_"]
    for index, flop in enumerate(rx + core):
        design.place(flop, "SDFHx1_ASAP7_75t_R", 1.08 + 1.62 * (index % 2), 1.08 + 0.27 * (index // 2))
    resets = ["u_rx_reset/stage_q$_DFF_PN0_", "u_rx_reset/release_q$_DFF_PN0_",
              "u_core_reset/stage_q$_DFF_PN0_", "u_core_reset/release_q$_DFF_PN0_"]
    for index, flop in enumerate(resets):
        design.place(flop, "DFFASRHQNx1_ASAP7_75t_R", 1.08 + 1.62 * (index % 2), 3.24 + 0.27 * (index // 2))
    design.place("scan_in_rx_buffer", "BUFx2_ASAP7_75t_R", 1.08, 3.78)
    design.place("scan_in_core_buffer", "BUFx2_ASAP7_75t_R", 1.62, 3.78)
    design.place("tap_0", "TAPCELL_ASAP7_75t_R", 4.212, 1.08)
    design.place("tap_1", "TAPCELL_ASAP7_75t_R", 4.212, 4.05)
    design.place("decap_0", "DECAPx1_ASAP7_75t_R", 3.78, 2.16)
    design.place("fill_0", "FILLER_ASAP7_75t_R", 3.78, 2.43)

    # Pin the stream on the south edge and the spine side on the north edge
    for index, (name, direction) in enumerate(STREAM_PINS):
        design.pin(name, direction, "south", 0.576 + 0.288 * index)
    for index, (name, direction) in enumerate(SPINE_PINS):
        design.pin(name, direction, "north", 0.576 + 0.288 * index)
    design.supply("VDD", "POWER", "M6", 2.7, 2.0, 1.62, 0.144)
    design.supply("VSS", "GROUND", "M6", 2.7, 4.7, 1.62, 0.144)
    design.vias.append("    - via5_6 + RECT M5 ( -60 -60 ) ( 60 60 ) + RECT V5 ( -12 -12 ) ( 12 12 ) "
                       "+ RECT M6 ( -60 -144 ) ( 60 144 ) ;")
    design.special += ["    - VDD ( PIN VDD ) + USE POWER\n      + ROUTED M6 288 + SHAPE STRIPE ( 1080 2000 ) "
                       "( 4320 2000 )\n      NEW M6 0 + SHAPE STRIPE ( 2700 2000 ) via5_6 ;",
                       "    - VSS ( PIN VSS ) + USE GROUND\n      + ROUTED M6 288 + SHAPE STRIPE ( 1080 4700 ) "
                       "( 4320 4700 ) ;"]

    # Stitch the chains and route one net
    chain(design, "scan_in_rx", "scan_out_rx", rx, "clk_rx", "scan_in_rx_buffer")
    chain(design, "scan_in_core", "scan_out_core", core, "clk_core", "scan_in_core_buffer")
    design.connect("clk_rx", ("PIN", "clk_rx"), *[(flop, "CLK") for flop in resets[:2]])
    design.connect("clk_core", ("PIN", "clk_core"), *[(flop, "CLK") for flop in resets[2:]])
    design.connect("scan_en", ("PIN", "scan_en"))
    design.connect("s_axis_tvalid", ("PIN", "s_axis_tvalid"), (rx[0], "D"),
                   routing=" + ROUTED M2 ( 576 42 ) ( 576 1215 ) NEW M3 ( 576 1215 ) ( 1200 1215 )")
    (HERE / "port.def").write_text(design.text())


# Write the top

def write_top():
    width, height = PORT_SIZE
    bank_width, bank_height = BANK_SIZE
    design = Def("dedup_top", (114.0, 118.0))
    design.row(2.0, 2.0, 2037, 422)

    # Place the partitions in two rows of four, the north row flipped about X
    pitch = width + 10.0
    for number in range(8):
        north = number < 4
        x = 2.0 + (number % 4) * pitch
        y = 86.0 if north else 2.0
        design.place(f"u_port{number}", "dedup_port", x, y, "FS" if north else "N", "FIXED")
        if number % 4:
            design.blockages.append(f"    - PLACEMENT RECT ( {um(x - 10.0)} {um(y)} ) ( {um(x)} {um(y + height)} ) ;")

    # Place the slices, bank A mirrored about Y so that both banks face the slice channel
    for slice_number in range(8):
        north = slice_number < 4
        x = 13.0 + (slice_number % 4) * 22.0
        y = 64.0 if north else 44.0
        for bank, offset, orient in (("a", 0.0, "S" if north else "FN"), ("b", 18.0, "FS" if north else "N")):
            design.place(f"u_window.g_slice\\[{slice_number}\\].u_slice.u_bank_{bank}.u_ram", "fakeram_256x128",
                         x + offset, y, orient, "FIXED")

    # Place the top's own flops in the middle channel
    chains = {
        16: ["u_lookup.stage_q\\[0\\]$_DFF_P_", "u_lookup.stage_q\\[1\\]$_DFF_P_"],
        17: ["u_hub.u_sync_wake.meta_q\\[0\\]$_DFF_P_", "u_hub.u_sync_wake.sync_q\\[0\\]$_DFF_P_",
             "u_landing.land_valid\\[0\\]$_DFF_P_"],
        18: ["u_arbiter.rr_ptr\\[0\\]$_DFF_P_"],
        19: ["u_verdict.m_verdict_valid$_DFF_P_"],
        20: ["u_ahb.hrdata_q\\[0\\]$_DFF_P_"],
    }
    row_y = 2.0 + 220 * SITE[1]
    x = 14.0
    for number, flops in chains.items():
        for flop in flops:
            design.place(flop, "SDFHx1_ASAP7_75t_R", x, row_y)
            x += 2.16
        design.place(f"scan_in_{number}_buffer", "BUFx2_ASAP7_75t_R", x, row_y)
        x += 0.54
        chain(design, f"scan_in[{number}]", f"scan_out[{number}]", flops,
              "hclk" if number == 20 else "clk_core", f"scan_in_{number}_buffer")
    for index, flop in enumerate(["u_hub.u_reset_sync.stage_q$_DFF_PN0_", "u_hub.u_reset_sync.release_q$_DFF_PN0_"]):
        design.place(flop, "DFFASRHQNx1_ASAP7_75t_R", 14.0 + 2.16 * index, row_y - SITE[1])
        design.connect("clk_core", (flop, "CLK"))
    design.place("tap_0", "TAPCELL_ASAP7_75t_R", 2.0, row_y)
    design.place("tap_1", "TAPCELL_ASAP7_75t_R", 111.0, row_y)

    # Pin each stream beside its partition, with its clock, reset and the partition's chains
    for number in range(8):
        north = number < 4
        edge = "north" if north else "south"
        start = 2.0 + (number % 4) * pitch + 1.0
        names = [(f"s{number}_axis_tvalid", "INPUT"), (f"s{number}_axis_tdata[0]", "INPUT"),
                 (f"clk_rx{number}", "INPUT"), (f"rst_rx{number}_n", "INPUT")]
        for chain_number, suffix in ((2 * number, "rx"), (2 * number + 1, "core")):
            names += [(f"scan_in[{chain_number}]", "INPUT"), (f"scan_out[{chain_number}]", "OUTPUT")]
            design.connect(f"scan_in[{chain_number}]", ("PIN", f"scan_in[{chain_number}]"),
                           (f"u_port{number}", f"scan_in_{suffix}"))
            design.connect(f"scan_out[{chain_number}]", (f"u_port{number}", f"scan_out_{suffix}"),
                           ("PIN", f"scan_out[{chain_number}]"))
        for index, (name, direction) in enumerate(names):
            design.pin(name, direction, edge, start + 0.576 * index)

    # Pin the verdict and AHB-Lite on the east edge and the core clock at the middle of the west edge
    east = ["m_verdict_valid", "m_verdict_ready", "m_verdict_data[0]", "hclk", "hresetn", "haddr[0]", "hrdata[0]",
            "hready", "hreadyout", "scan_in[20]", "scan_out[20]"]
    for index, name in enumerate(east):
        direction = "OUTPUT" if name in ("m_verdict_valid", "m_verdict_data[0]", "hrdata[0]", "hreadyout",
                                         "scan_out[20]") else "INPUT"
        design.pin(name, direction, "east", 56.0 + 0.576 * index)
    design.pin("clk_core", "INPUT", "west", 59.0)
    west = ["rst_core_n", "scan_en", "test_mode"]
    west += [f"scan_{kind}[{number}]" for number in range(16, 20) for kind in ("in", "out")]
    for index, name in enumerate(west):
        design.pin(name, "OUTPUT" if "out" in name else "INPUT", "west", 60.0 + 0.576 * index)
    design.supply("VDD", "POWER", "M9", 20.0, 59.0, 0.8, 57.0)
    design.supply("VSS", "GROUND", "M9", 30.0, 59.0, 0.8, 57.0)
    design.connect("scan_en", ("PIN", "scan_en"))
    design.connect("clk_core", ("PIN", "clk_core"))
    design.connect("hclk", ("PIN", "hclk"))
    (HERE / "top.def").write_text(design.text())


# Write the settings

def write_settings():
    (HERE / "port.mk").write_text(
        "# Partition settings of the layout check cases\n\n"
        "FLOW_SCRIPTS = $(PROJECT_ROOT)/tests/cases/layout\n\n"
        "export DESIGN_NAME = dedup_port\n"
        "export PLATFORM = asap7\n"
        "export CORE_UTILIZATION = 58\n"
        "export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/port_pins.tcl\n"
        "export PLACE_DENSITY = 0.66\n"
        "export MIN_ROUTING_LAYER = M2\n"
        "export MAX_ROUTING_LAYER = M6\n")
    (HERE / "port_pins.tcl").write_text(
        "# Partition pin sides\n\n"
        "set_io_pin_constraint -group -order -pin_names $stream -region bottom:*\n"
        "set_io_pin_constraint -group -order -pin_names $spine -region top:*\n")
    (HERE / "top.mk").write_text(
        "# Top settings of the layout check cases\n\n"
        "export DESIGN_NAME = dedup_top\n"
        "export PLATFORM = asap7\n\n"
        "export TOP_PORT_MASTER = dedup_port\n"
        "export TOP_PORT_PATTERN = u_port(\\d+)\n"
        "export TOP_BANK_MASTER = fakeram_256x128\n"
        "export TOP_BANK_PATTERN = g_slice\\W*(\\d+)\\W.*u_bank_([ab])\n"
        "export TOP_PARTITION_CHANNEL = 10\n\n"
        "export MACRO_ROWS_HALO_X = 1\n"
        "export MACRO_ROWS_HALO_Y = 1\n"
        "export PLACE_DENSITY = 0.60\n"
        "export MIN_ROUTING_LAYER = M2\n"
        "export MAX_ROUTING_LAYER = M7\n")


if __name__ == "__main__":
    write_settings()
    write_lefs()
    write_port()
    write_top()
    for path in sorted(HERE.rglob("*")):
        if path.is_file() and path.suffix in (".lef", ".def", ".mk", ".tcl"):
            print(f"make_layout_cases: {path.relative_to(HERE)} {path.stat().st_size} bytes")
