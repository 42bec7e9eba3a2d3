import os
import subprocess


def width(design, port):
    msb, lsb = design.module.ranges.get(port, (0, 0))
    return abs(msb - lsb) + 1


def instance(design, signals, name="dut"):
    """The design under test with the named ports on the testbench's signals and every other input at 0."""
    lines = []
    for port, direction in design.module.ports.items():
        if port in signals:
            lines.append(f"    .{port}({signals[port]})")
        elif direction == "input":
            lines.append(f"    .{port}({width(design, port)}'d0)")
        else:
            lines.append(f"    .{port}()")
    return f"  {design.module.name} {name} (\n" + ",\n".join(lines) + "\n  );\n"


def run(folder, files, bench, command):
    """Writes the testbench and the file list into the folder, runs the simulator there and returns its exit code and log."""
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "tb.sv"), "w") as out:
        out.write(bench)
    with open(os.path.join(folder, "files.f"), "w") as out:
        out.write("".join(os.path.abspath(f) + "\n" for f in files) + "tb.sv\n")
    with open(os.path.join(folder, "sim.log"), "w") as log:
        status = subprocess.run(command, shell=True, cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode
    return status, open(os.path.join(folder, "sim.log")).read()
