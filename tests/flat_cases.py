# Small designs for the flat timing and clock figure tests

import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

SPEF_HEADER = """\
*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""


def spef(design, nets):
    """Write a SPEF with a wire of 20 ohm from the driver to each load; a net is (name, driver, load or loads)."""
    text = SPEF_HEADER.format(design=design)
    for name, driver, loads in nets:
        loads = [loads] if isinstance(loads, str) else loads
        nodes = [driver.split()[1]] + [load.split()[1] for load in loads]
        text += f"*D_NET {name} {0.001 * len(nodes):.3f}\n*CONN\n{driver}\n" + "".join(f"{load}\n" for load in loads)
        text += "*CAP\n" + "".join(f"{index + 1} {node} 0.001\n" for index, node in enumerate(nodes))
        text += "*RES\n" + "".join(f"{index} {nodes[0]} {node} 20\n" for index, node in enumerate(nodes[1:], 1))
        text += "*END\n\n"
    return text


def write_files(folder, files):
    """Write each (name, text) of a dict under the folder, and give the paths by the same keys."""
    paths = {}
    for variable, (name, text) in files.items():
        path = folder / name
        path.write_text(text)
        paths[variable] = str(path)
    return paths


def run_make(target, log, settings):
    """Make one target of the project with the given settings, and give the status and the output with its log."""
    result = subprocess.run(
        ["make", "--no-print-directory", str(target), *settings],
        cwd=ROOT, capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr + (log.read_text() if log.exists() else "")
    print(output)
    return result.returncode, output
