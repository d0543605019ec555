import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;]", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="The routed top and its partition in one netlist")
    parser.add_argument("--top", required=True, help="routed netlist of the top")
    parser.add_argument("--partition", required=True, help="routed netlist of the partition")
    parser.add_argument("--instances", type=int, required=True, help="partition instances the top must hold")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = Path(args.top).read_text()
    partition = Path(args.partition).read_text()
    if MODULE.findall(partition) != ["trk_part"]:
        sys.exit(f"netlist: {args.partition} should define trk_part alone, not {MODULE.findall(partition)}")
    if MODULE.findall(top) != ["trk_top"]:
        sys.exit(f"netlist: {args.top} should define trk_top alone, not {MODULE.findall(top)}")
    instances = re.findall(r"^\s*trk_part\s+(\S+)\s*\(", top, re.MULTILINE)
    if len(instances) != args.instances:
        sys.exit(f"netlist: {args.top} holds {len(instances)} partitions, expected {args.instances}")

    Path(args.out).write_text(partition.rstrip("\n") + "\n\n" + top)
    print(f"{args.out}: trk_part and trk_top, partitions {', '.join(instances)}")


if __name__ == "__main__":
    main()
