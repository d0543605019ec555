import argparse
import sys
from pathlib import Path

# Sign-off reads the maximum RC at the slow corner and the minimum at the fast
# one, with the capacitance 12% above and below the extracted value and the
# resistance unchanged.
CAPACITANCE_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}


def scale_line(line, section, scale):
    if line.startswith("*D_NET"):
        words = line.split()
        if len(words) != 3:
            raise ValueError(f"unreadable net header: {line.strip()}")
        return f"{words[0]} {words[1]} {float(words[2]) * scale:.6g}\n"
    if section == "*CAP" and line[:1].isdigit():
        words = line.split()
        if len(words) not in (3, 4):
            raise ValueError(f"unreadable capacitance: {line.strip()}")
        words[-1] = f"{float(words[-1]) * scale:.6g}"
        return " ".join(words) + "\n"
    return line


def write_corner(source, target, scale):
    section = None
    nets = 0
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                raise ValueError(f"expected capacitance in 1 PF, found: {line.strip()}")
            if line.startswith("*"):
                keyword = line.split(maxsplit=1)[0]
                if keyword in ("*CONN", "*CAP", "*RES", "*END"):
                    section = keyword
                elif keyword == "*D_NET":
                    section = None
                    nets += 1
            out.write(scale_line(line, section, scale))
    return nets


def main():
    parser = argparse.ArgumentParser(description="Parasitics of one level at the slow, typical and fast extraction corners")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the routed level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, help="folder for LEVEL_CORNER.spef")
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for corner, scale in CAPACITANCE_SCALE.items():
        target = out_dir / f"{args.level}_{corner}.spef"
        try:
            nets = write_corner(args.spef, target, scale)
        except (OSError, ValueError) as error:
            target.unlink(missing_ok=True)
            sys.exit(f"spef: {error}")
        if nets == 0:
            target.unlink()
            sys.exit(f"spef: no nets in {args.spef}")
        print(f"{target}: {nets} nets, capacitance x{scale}")


if __name__ == "__main__":
    main()
