# ============================================================================
# scan_shift.py : bench writer and chain check for scan_shift
# ============================================================================

import re
import sys

MARGIN = 64


def ports(netlist):
    """Directions and widths of the dpin_adapter ports."""
    text = open(netlist).read()
    start = text.find("module dpin_adapter")
    if start < 0:
        sys.exit("scan shift: FAIL no module dpin_adapter in " + netlist)
    body = text[start:text.find("endmodule", start)]
    found = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            found[name.strip()] = (direction, width)
    return found


def chains(report):
    """Flop count of each chain, by index."""
    lengths = {}
    for line in open(report):
        match = re.match(r"chain\s+(\d+)\s+\S+\s+\S+\s+(\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def bench(netlist, report, output):
    found = ports(netlist)
    lengths = chains(report)
    if not lengths:
        sys.exit("scan shift: FAIL no chains in " + report)
    count = len(lengths)
    cycles = max(lengths.values()) + MARGIN
    lines = ["module tb_scan_shift;", ""]
    for name, (direction, width) in sorted(found.items()):
        lines.append(f"  logic {width} {name};")
    lines += [
        "",
        "  dpin_adapter dut (.*);",
        "",
        f"  logic [{count - 1}:0] pattern;",
        "  logic [31:0] state;",
        "",
        "  initial begin",
    ]
    for name, (direction, width) in sorted(found.items()):
        if direction == "input":
            lines.append(f"    {name} = '0;")
    lines += [
        "    test_mode = 1'b1;",
        "    scan_en = 1'b1;",
        "    core_rst_n = 1'b1;",
        "    cfg_rst_n = 1'b1;",
        "    rx_rst_n = 1'b1;",
        "    state = 32'h1ace_b00c;",
        "    #5;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      for (int chain = 0; chain < {count}; chain++) begin",
        "        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};",
        "        pattern[chain] = state[0];",
        "      end",
        "      scan_in = pattern;",
        "      #5 scan_clk = 1'b1;",
        "      #5 scan_clk = 1'b0;",
        '      $display("SHIFT %0d %h %h", cycle, pattern, scan_out);',
        "    end",
        '    $display("SHIFT END");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    open(output, "w").write("\n".join(lines) + "\n")
    print(f"scan shift: bench for {count} chains, {cycles} cycles")


def check(report, log):
    lengths = chains(report)
    inputs = {}
    outputs = {}
    ended = False
    for line in open(log):
        match = re.match(r"SHIFT (\d+) ([0-9a-fA-FxXzZ]+) ([0-9a-fA-FxXzZ]+)", line)
        if match:
            cycle = int(match.group(1))
            inputs[cycle] = match.group(2)
            outputs[cycle] = match.group(3)
        elif line.startswith("SHIFT END"):
            ended = True
    if not ended:
        print("scan shift: FAIL the simulation did not finish")
        return 1
    cycles = len(inputs)
    failures = 0
    for chain, length in sorted(lengths.items()):
        def bit(value, width=len(lengths)):
            digits = bin(int(value, 16))[2:].zfill(width) if re.fullmatch(r"[0-9a-fA-F]+", value) else None
            return None if digits is None else int(digits[width - 1 - chain])

        # After the last flop has clocked, scan_out shows the bit shifted in
        # length cycles earlier, inverted if the chain has an odd number of
        # inverting stages.
        polarities = set()
        unknown = 0
        for cycle in range(length, cycles):
            sent = bit(inputs[cycle - length + 1])
            seen = bit(outputs[cycle])
            if seen is None or sent is None:
                unknown += 1
                continue
            polarities.add(sent ^ seen)
        compared = cycles - length
        if unknown or len(polarities) != 1:
            print(f"scan shift: FAIL chain {chain:2d} ({length} flops): "
                  f"{unknown} unknown outputs, output does not follow the input")
            failures += 1
        else:
            polarity = "inverted" if polarities.pop() else "true"
            print(f"scan shift: chain {chain:2d}  {length:4d} flops  {compared} bits compared  {polarity}")
    if failures:
        print(f"scan shift: FAIL {failures} of {len(lengths)} chains broken")
        return 1
    print(f"scan shift: PASS every one of {len(lengths)} chains flushed")
    return 0


if __name__ == "__main__":
    if sys.argv[1] == "bench":
        bench(*sys.argv[2:5])
    else:
        sys.exit(check(*sys.argv[2:4]))
