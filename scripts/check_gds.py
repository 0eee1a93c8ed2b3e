#!/usr/bin/env python3
# Check that the hand-off GDS is the one that sign-off read

import argparse
import hashlib
import json
import os
import sys
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off GDS with what a sign-off run read.")
    parser.add_argument("--gds", required=True, help="GDS of the hand-off")
    parser.add_argument("--def", dest="def_file", help="DEF that the other views were checked against")
    parser.add_argument("--config", required=True, help="sign-off configuration of the revision")
    parser.add_argument("--run", required=True, help="output folder of the sign-off run")
    args = parser.parse_args()

    counts = {"passed": 0, "failed": 0}

    def result(text, ok, detail=""):
        counts["passed" if ok else "failed"] += 1
        print(f"{'PASS' if ok else 'FAIL'} {text}{'' if ok or not detail else ': ' + detail}", flush=True)

    try:
        with open(args.config, "rb") as file:
            config = tomllib.load(file)
        named = config.get("files", {}).get("gds")
        for name, value in config.get("vars", {}).items():
            named = named.replace(f"${name}", value) if named else named
        print(f"check_gds: {args.config} names {named or 'no GDS'} under [files]")

        report_path = os.path.join(args.run, "report.json")
        print(f"check_gds: reading {report_path}")
        with open(report_path) as file:
            report = json.load(file)
        inputs = report.get("inputs")
        if not isinstance(inputs, dict):
            raise ValueError(f"{report_path} has no inputs section")
        ran = sorted(report.get("checks", {}))
        print(f"check_gds: that run of {report.get('name')} ended {report.get('verdict')} and ran {' '.join(ran)}")

        print(f"check_gds: hashing {args.gds}", flush=True)
        handed = sha256(args.gds)
        recorded = {path: digest for path, digest in inputs.items() if path.endswith(".gds")}
        if recorded:
            for path, digest in recorded.items():
                result(f"the hand-off GDS is the {path} that sign-off read (sha256 {digest[:12]})", handed == digest,
                       f"the hand-off GDS has sha256 {handed[:12]}")
            result("sign-off read the GDS that the configuration names", named in recorded,
                   f"it read {' '.join(recorded)}")
        else:
            print(f"NOTE the run records no hash of a GDS, since none of its checks read one; "
                  f"the hand-off GDS is compared with {named} under [files] instead")
            if not named:
                raise ValueError(f"{args.config} names no GDS under [files]")
            result(f"the hand-off GDS equals {named}", handed == sha256(named), f"sha256 {handed[:12]} differs")
            result(f"{named} is older than the sign-off report",
                   os.path.getmtime(named) <= os.path.getmtime(report_path), "it was written after that run")

        if args.def_file:
            recorded = {path: digest for path, digest in inputs.items() if path.endswith(".def")}
            if not recorded:
                raise ValueError(f"{report_path} records no DEF")
            print(f"check_gds: hashing {args.def_file}", flush=True)
            layout = sha256(args.def_file)
            others = [path for path in recorded if os.path.normpath(path) != os.path.normpath(args.def_file)]
            if others:
                print(f"check_gds: the run also read {' '.join(others)}, such as the start of a frozen check")
            digest = recorded.get(args.def_file, recorded.get(os.path.normpath(args.def_file)))
            result(f"the layout of the other views is the {args.def_file} that sign-off read", layout == digest,
                   "sign-off read no such file" if digest is None else f"its sha256 {layout[:12]} is not {digest[:12]}")
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        result("the sign-off record could be read", False, str(error))

    print(f"{counts['passed']} passed, {counts['failed']} failed")
    sys.exit(1 if counts["failed"] else 0)


if __name__ == "__main__":
    main()
