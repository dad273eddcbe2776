#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# saturate_enumeration.py    Forced sum bit in the saturation compare
# ---------------------------------------------------------------------------
#
# Usage: scripts/saturate_enumeration.py [--bit N] [--rtl FILE] [--work DIR]
# N is the bit of the predistorter's rounded sum (value + offset) that is
# forced to 1 in the compare against +32767, 17 by default.

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SHIFT = 14
ROUNDED_BITS = 20
COMPARE = "rounded > 20'sd32767"
SECONDS = 600

BENCH = """\
module saturate_enumeration;

{original}

{mutant}

  initial begin
    logic signed [33:0] value;
    logic        [15:0] result;
    logic        [15:0] mutant_result;
    longint             sums;
    longint             differences;
    longint             high;
    longint             low;
    sums = 0;
    differences = 0;
    high = 0;
    low = 0;

    // Every rounded sum, each from the value whose low 14 bits are zero
    for (longint rounded = -(64'sd1 <<< {top}); rounded < (64'sd1 <<< {top}); rounded++) begin
      value = {{20'(rounded), 14'd0}};
      result = round_saturate(value);
      mutant_result = round_saturate_mutant(value);
      sums++;
      if (result == 16'h7fff && rounded > 32767) high++;
      if (result == 16'h8000 && rounded < -32768) low++;
      if (result !== mutant_result) begin
        differences++;
        if (differences <= 5)
          $display("DIFFERENCE rounded %0d result %h mutant %h", rounded, result, mutant_result);
      end
    end
    $display("ENUMERATION sums %0d saturated_high %0d saturated_low %0d differences %0d",
             sums, high, low, differences);
    $finish;
  end

endmodule
"""


def fail(message):
    print(f"saturate_enumeration: {message}")
    print("SATURATE ENUMERATION FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bit", type=int, default=17)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl/predistorter.sv")
    parser.add_argument("--work", type=Path)
    options = parser.parse_args()

    position = options.bit - SHIFT
    if not 0 <= position < ROUNDED_BITS:
        return fail(f"bit {options.bit} is not one of the rounded bits {SHIFT} to {SHIFT + ROUNDED_BITS - 1}")
    if not options.rtl.is_file():
        return fail(f"{options.rtl} not found")

    # Function from the RTL, and its mutant
    text = options.rtl.read_text()
    functions = re.findall(r"^[ \t]*function automatic logic \[15:0\] round_saturate\b.*?^[ \t]*endfunction\b",
                           text, re.M | re.S)
    if len(functions) != 1:
        return fail(f"{len(functions)} functions round_saturate in {options.rtl}, not 1")
    original = functions[0]
    if original.count(COMPARE) != 1:
        return fail(f"round_saturate holds '{COMPARE}' {original.count(COMPARE)} times, not once")
    forced = f"(rounded | 20'sh{1 << position:05x})"
    mutant = original.replace(COMPARE, COMPARE.replace("rounded", forced, 1))
    mutant = re.sub(r"\bround_saturate\b", "round_saturate_mutant", mutant, count=1)
    print(f"saturate_enumeration: {options.rtl.name}, bit {options.bit} of value + offset "
          f"(rounded bit {position}) forced to 1 in '{COMPARE}'")

    # Bench
    work = options.work or Path(tempfile.mkdtemp(prefix="saturate_enumeration_"))
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "saturate_enumeration.sv"
    bench.write_text(BENCH.format(original=original, mutant=mutant, top=ROUNDED_BITS - 1))
    binary = work / "saturate_enumeration.vvp"
    try:
        build = subprocess.run(["iverilog", "-g2012", "-o", str(binary), str(bench)],
                               capture_output=True, text=True, timeout=SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        return fail(f"iverilog: {error}")
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        return fail(f"iverilog could not build {bench}")
    try:
        run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        return fail(f"vvp: {error}")
    for line in run.stdout.splitlines():
        if line.startswith(("DIFFERENCE", "ENUMERATION")):
            print(f"saturate_enumeration: {line}")

    # Result
    summary = re.search(r"^ENUMERATION sums (\d+) saturated_high (\d+) saturated_low (\d+) differences (\d+)$",
                        run.stdout, re.M)
    if run.returncode != 0 or not summary:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        return fail("the enumeration did not finish")
    sums, high, low, differences = (int(value) for value in summary.groups())
    if sums != 1 << ROUNDED_BITS:
        return fail(f"{sums} sums enumerated, not {1 << ROUNDED_BITS}")
    if differences:
        return fail(f"the mutant's result differs for {differences} of {sums} sums")
    print(f"SATURATE ENUMERATION PASS (bit {options.bit}: all {sums} rounded sums give the same result)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
