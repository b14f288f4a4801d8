# RTL copy with a fault on an output pad

import pathlib
import shutil
import sys


def plant(source, output, signal, fault, logic):
    # Copy every RTL file
    source = pathlib.Path(source)
    output = pathlib.Path(output)
    output.mkdir(parents=True, exist_ok=True)
    for path in sorted(source.glob("*.sv")):
        shutil.copy(path, output / path.name)

    # OR the fault into the pad's input and put its logic ahead of the core
    chip = output / "nurbs_chip.sv"
    text = chip.read_text()
    pad = f".c2p(core_{signal}));"
    core = "  nurbs_core u_core ("
    if text.count(pad) != 1 or text.count(core) != 1:
        print(f"FAIL: no single {signal} pad and core instance in {chip}")
        sys.exit(1)
    text = text.replace(pad, f".c2p(core_{signal} | {fault}));")
    text = text.replace(core, logic + core)
    chip.write_text(text)
