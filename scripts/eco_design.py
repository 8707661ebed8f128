"""Design description of a patched copy, with its paths taken from the project's root."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    parser.add_argument("--root", required=True, help="the copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))

    def moved(path):
        full = os.path.join(args.root, path)
        if not os.path.exists(full):
            sys.exit("eco design: FAIL: %s is not in the copy" % full)
        return full

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    for key in ("spec", "model"):
        design[key] = moved(design[key])
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print("eco design: %d RTL files and the bench from %s, written to %s" % (len(design["files"]), args.root, args.out))


if __name__ == "__main__":
    main()
