import sys

# The layout writes each chain as a line "chain INDEX CLOCK LENGTH" followed by its flops, from
# scan_in to scan_out. The testbench reads the chains from the include written here.


def verilog_name(name):
    plain = name.replace("\\", "")
    if plain.replace("_", "a").isalnum() and not plain[0].isdigit():
        return plain
    return "\\" + plain + " "


def main(chain_file, include_file):
    chains = []
    with open(chain_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
            else:
                chains[-1]["flops"].append(words[0])
    if not chains:
        sys.exit("scan_chains: no chain in " + chain_file)
    for number, chain in enumerate(chains):
        if chain["index"] != number or chain["length"] != len(chain["flops"]):
            sys.exit("scan_chains: chain %d of %s is out of order or miscounted" % (number, chain_file))

    with open(include_file, "w") as out:
        out.write("localparam int CHAINS = %d;\n" % len(chains))
        out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(chain["length"]) for chain in chains))
        out.write("localparam bit ON_RING [CHAINS] = '{%s};\n"
                  % ", ".join("1'b1" if chain["clock"] == "ring_clk" else "1'b0" for chain in chains))
        out.write("localparam int LONGEST = %d;\n\n" % max(chain["length"] for chain in chains))
        out.write("task automatic check_flops();\n")
        for chain in chains:
            for position, flop in enumerate(chain["flops"]):
                out.write("  check_flop(%d, %d, dut.%s.Q);\n" % (chain["index"], position, verilog_name(flop)))
        out.write("endtask\n")
    print("scan_chains: %d chains, %d flops" % (len(chains), sum(chain["length"] for chain in chains)))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
