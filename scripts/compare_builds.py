import argparse
import hashlib
import sys
from pathlib import Path

# Synthesized netlists and the DEF of every stage, of both levels and of ECO 1's top
FILES = [
    "trk_part/synth.v", "trk_part/2_floorplan.def", "trk_part/3_place.def", "trk_part/4_cts.def",
    "trk_part/5_grt.def", "trk_part/6_route.def", "trk_part/final.def", "trk_part/final.v",
    "trk_top/synth.v", "trk_top/2_floorplan.def", "trk_top/3_place.def", "trk_top/4_cts.def",
    "trk_top/5_grt.def", "trk_top/6_route.def", "trk_top/final.def", "trk_top/final.v",
    "trk_top_eco1/6_route.def", "trk_top_eco1/final.def", "trk_top_eco1/final.v",
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compares two builds' netlists and DEFs by SHA-256.")
    parser.add_argument("--reference", required=True, type=Path, help="build folder of the release")
    parser.add_argument("--build", required=True, type=Path, help="build folder to compare")
    arguments = parser.parse_args()

    differences = 0
    print(f"{'file':28s} {'reference':16s} {'build':16s} result")
    for name in FILES:
        paths = [arguments.reference / name, arguments.build / name]
        missing = [str(path) for path in paths if not path.is_file()]
        if missing:
            print(f"{name:28s} missing: {', '.join(missing)}")
            differences += 1
            continue
        reference, build = (digest(path) for path in paths)
        result = "equal" if reference == build else "DIFFERS"
        differences += reference != build
        print(f"{name:28s} {reference[:16]} {build[:16]} {result}")

    if differences:
        print(f"FAIL: {differences} of {len(FILES)} files differ or are missing")
        return 1
    print(f"PASS: {len(FILES)} files equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
