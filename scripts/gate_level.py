"""Verilator builds of dem_top as RTL or as netlists, shared by the latency and power scripts."""

import json
import subprocess
from pathlib import Path

# Verilator can't read the kit's clock gate model, which is a UDP table, and Yosys makes none from Liberty,
# since the cell has no function there. This one stands in for every threshold flavour.
CLOCK_GATE_TEMPLATE = """module ICGx1_ASAP7_75t_{flavour} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""
FLAVOURS = ["L", "R", "SL"]

SRAM_MODELS = ["tb/fakeram7_256x32.v", "tb/fakeram_256x64.v"]


class BuildError(Exception):
    pass


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def clock_gate_models(out, flavours=FLAVOURS):
    path = out / "clock_gate_models.v"
    write_if_changed(path, "".join(CLOCK_GATE_TEMPLATE.format(flavour=flavour) for flavour in flavours))
    return path


def cell_models(out, libraries):
    """Verilog of every cell with a function in the given Liberty files, written by Yosys.

    Flops, latches and logic come from the libraries' functions, and the clock gate from the model above.
    Macro views are left out, since the SRAMs have models of their own.
    """
    libraries = [library for library in libraries if Path(library).name.startswith("asap7sc7p5t_")]
    if not libraries:
        raise BuildError("no standard-cell Liberty file given for the cell models")
    path = out / "cell_models.v"
    script = out / "cell_models.ys"
    text = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
    text += f"write_verilog -noattr {path}\n"
    stale = not path.exists() or not script.exists() or script.read_text() != text
    write_if_changed(script, text)
    if stale or any(Path(library).stat().st_mtime > path.stat().st_mtime for library in libraries):
        log = out / "cell_models.log"
        with log.open("w") as channel:
            result = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=channel, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not path.exists():
            path.unlink(missing_ok=True)
            raise BuildError(f"Yosys could not write cell models from Liberty, see {log}")
    return [path, clock_gate_models(out)]


def rtl_sources(out):
    design = json.loads(Path("design.json").read_text())
    return [clock_gate_models(out, ["L"])] + SRAM_MODELS + design["files"]


def netlist_sources(out, libraries, top_netlist, tile_netlist, traced=False):
    """Cell models, SRAM models and both netlists.

    The tile is kept out of line, so that its eight instances share one copy of the model's code. A trace holds
    the netlists' nets alone: the signals inside the models add four times the code and nothing that a net
    doesn't show.
    """
    models = cell_models(out, libraries)
    configuration = out / "netlists.vlt"
    text = '`verilator_config\nno_inline -module "dem_tile"\n'
    if traced:
        text += "".join(f'tracing_off -file "*{Path(model).name}"\n' for model in models + SRAM_MODELS)
    write_if_changed(configuration, text)
    return [configuration] + models + SRAM_MODELS + [tile_netlist, top_netlist]


def verilator_binary(sources, top, out, options=(), jobs=2):
    """The Verilator model of top over sources, rebuilt when a source is newer than the binary.

    The netlists give 190 MB of C++, 430 MB with a trace, so the compiler runs at -O1, and at -O0 for the code
    that runs once.
    """
    for source in sources:
        if not Path(source).exists():
            raise BuildError(f"source {source} is missing")
    binary = out / "obj" / f"V{top}"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--top-module", top, "-Mdir", str(out / "obj")] + list(options) + \
        [str(source) for source in sources]
    stamp = out / "obj" / "command.txt"
    if binary.exists() and stamp.exists() and stamp.read_text() == " ".join(command) and \
            all(Path(source).stat().st_mtime < binary.stat().st_mtime for source in sources):
        return binary
    log = out / "build.log"
    with log.open("w") as channel:
        result = subprocess.run(["nice", "-n", "10"] + command + ["-j", str(jobs)], stdout=channel,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        raise BuildError(f"Verilator could not build {top}, see {log}")
    stamp.write_text(" ".join(command))
    return binary
