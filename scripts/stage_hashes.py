#!/usr/bin/env python3
"""Hash each stage's result of a build by content, or compare two builds stage by stage."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

STAGES = ["synth.v", "floorplan.odb", "place.odb", "cts.odb", "grt.odb", "route.odb", "route.spef",
          "eco.odb", "eco.spef", "fix.odb", "fix.spef", "final.odb", "final.v", "final.def",
          "final.spef", "final.gds"]
LANE = STAGES + ["neq_lane.lef"] + [f"neq_lane_{corner}.lib" for corner in ("SS", "TT", "FF")]
RESULTS = {"neq_lane": LANE, "neq_top": STAGES}


# an ECO build: the base's lane, and the top's patch and rounds on the base's final top
def eco_results(name):
    rounds = [f"{name}_patch.txt", f"{name}_patch.odb", f"{name}_route.odb", f"{name}_route.spef",
              f"{name}_repair.odb", f"{name}_fix.odb", f"{name}_fix.spef"]
    return {"neq_lane": LANE, "neq_top": ["synth.v"] + rounds + ["final.odb", "final.v", "final.def",
                                                                 "final.spef", "final.gds"]}

# lines that carry the time of writing, not the design
STAMPED = {
    ".spef": re.compile(rb"^\*DATE "),
    ".lib": re.compile(rb"^\s*date\s*:"),
}


def database_digest(path):
    with tempfile.TemporaryDirectory() as folder:
        definition = Path(folder) / "content.def"
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(Path(__file__).with_name("stage_content.tcl"))],
                                env={**os.environ, "DATABASE": str(path), "DEF": str(definition)},
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not definition.is_file():
            raise SystemExit(f"{path}: no content written\n{result.stdout[-2000:]}")
        sha = hashlib.sha256()
        for part in (definition, Path(f"{definition}.guide")):
            if part.is_file():
                sha.update(part.name.encode())
                sha.update(part.read_bytes())
        return sha.hexdigest()


def digest(path):
    if path.suffix == ".odb":
        return database_digest(path)
    stamped = STAMPED.get(path.suffix)
    sha = hashlib.sha256()
    with path.open("rb") as stream:
        if stamped is None:
            for block in iter(lambda: stream.read(1 << 20), b""):
                sha.update(block)
        else:
            for line in stream:
                if not stamped.match(line):
                    sha.update(line)
    return sha.hexdigest()


def hashes(build, results):
    if Path(build).is_file():
        recorded = dict(line.split() for line in Path(build).read_text().splitlines() if line.strip())
        return [(level, name, recorded.get(f"{level}/{name}", "missing"))
                for level, files in results.items() for name in files]
    table = []
    for level, files in results.items():
        for name in files:
            path = Path(build) / level / name
            table.append((level, name, digest(path) if path.is_file() else "missing"))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder, or a file of recorded hashes")
    parser.add_argument("other", nargs="?", help="second build folder or hash file to compare with")
    parser.add_argument("--out", help="file for the first build's hashes")
    parser.add_argument("--eco", help="name of the ECO whose results the build holds")
    arguments = parser.parse_args()
    results = eco_results(arguments.eco) if arguments.eco else RESULTS

    first = hashes(arguments.build, results)
    if arguments.out:
        with open(arguments.out, "w") as stream:
            for level, name, value in first:
                stream.write(f"{level}/{name} {value}\n")
    if arguments.other is None:
        for level, name, value in first:
            print(f"{level}/{name} {value}")
        missing = [f"{level}/{name}" for level, name, value in first if value == "missing"]
        if missing:
            print(f"FAIL: {len(missing)} results missing, first {missing[0]}")
            return 1
        print(f"PASS: {len(first)} results hashed")
        return 0

    second = hashes(arguments.other, results)
    differing = []
    for (level, name, one), (_, _, two) in zip(first, second):
        if one == "missing" or two == "missing":
            verdict = "missing"
        else:
            verdict = "same" if one == two else "differs"
        print(f"{level + '/' + name:28} {verdict:8} {one[:16]} {two[:16]}")
        if verdict != "same":
            differing.append(f"{level}/{name}")
    if differing:
        print(f"FAIL: first difference at {differing[0]}, {len(differing)} of {len(first)} results differ or are missing")
        return 1
    print(f"PASS: all {len(first)} results are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
