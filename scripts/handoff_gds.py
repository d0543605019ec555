import argparse
import shutil
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="A level's GDS for the hand-off, checked for its top cell and partitions")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--partition", help="cell that the top must place, with --instances")
    parser.add_argument("--instances", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"gds: {args.gds} should have the one top cell {args.top}, not {tops}")
    top = layout.cell(args.top)
    if top.bbox().empty():
        sys.exit(f"gds: {args.top} is empty")

    if args.partition:
        partition = layout.cell(args.partition)
        if partition is None or partition.bbox().empty():
            sys.exit(f"gds: {args.gds} holds no layout of {args.partition}")
        if partition.child_cells() == 0:
            sys.exit(f"gds: {args.partition} places no cells, so its own GDS was not merged in")
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == partition.cell_index())
        if placed != args.instances:
            sys.exit(f"gds: {args.top} places {args.partition} {placed} times, expected {args.instances}")

    shutil.copyfile(args.gds, args.out)
    summary = f"{args.out}: top cell {args.top}, {layout.cells()} cells"
    if args.partition:
        summary += f", {args.partition} placed {args.instances} times"
    print(summary)


if __name__ == "__main__":
    main()
