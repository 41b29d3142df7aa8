#!/usr/bin/env python3
# ==============================================================
# run_ir_shift.py  Static IR drop in shift, fed at the bumps
# ==============================================================
#
# Reads the bump feed points from the bump file (power.sources, a list of
# ["layer", x, y] in um for each supply net), runs ir_shift.tcl on the
# final database and holds each rail's worst drop to 3% of the supply.
# The negative check (--negative) feeds each rail at its first point only,
# which must fail.

import argparse
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RAILS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def read_feeds(path):
    if not os.path.isfile(path):
        raise CheckError("bump file %s does not exist" % path)
    try:
        with open(path, "rb") as stream:
            content = tomllib.load(stream)
    except tomllib.TOMLDecodeError as error:
        raise CheckError("%s: %s" % (path, error))
    sources = content.get("power", {}).get("sources")
    if not isinstance(sources, dict):
        raise CheckError("%s has no power.sources table" % path)
    feeds = []
    for rail in RAILS:
        points = sources.get(rail)
        if not isinstance(points, list) or not points:
            raise CheckError("%s gives no feed point for %s" % (path, rail))
        for point in points:
            if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                    and all(isinstance(value, (int, float)) for value in point[1:])):
                raise CheckError("%s: %s point %r is not [\"layer\", x, y]" % (path, rail, point))
            feeds.append((rail, point[0], float(point[1]), float(point[2])))
    unknown = sorted(set(sources) - set(RAILS))
    if unknown:
        raise CheckError("%s feeds nets %s that the block does not have" % (path, unknown))
    return feeds


def main():
    parser = argparse.ArgumentParser(description="Static IR drop in scan shift")
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/nosean_ctd-g900/6_final.odb"))
    parser.add_argument("--bumps", default=os.path.join(ROOT, "signoff/nosean_ctd.bumps.toml"))
    parser.add_argument("--spef", help="extracted parasitics of the database")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/owncheck/ir_shift"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--negative", action="store_true",
                        help="negative check: feed each rail at its first point only, which must fail")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    try:
        feeds = read_feeds(arguments.bumps)
        if arguments.negative:
            feeds = [next(feed for feed in feeds if feed[0] == rail) for rail in RAILS]
        if not os.path.isfile(arguments.odb):
            raise CheckError("database %s does not exist" % arguments.odb)
        if arguments.spef and not os.path.isfile(arguments.spef):
            raise CheckError("parasitics %s do not exist" % arguments.spef)
        feed_file = os.path.join(work, "feeds.txt")
        with open(feed_file, "w") as stream:
            for rail, layer, x, y in feeds:
                stream.write("%s %s %.4f %.4f\n" % (rail, layer, x, y))

        environment = dict(os.environ, IR_DB=os.path.abspath(arguments.odb), IR_FEEDS=feed_file, IR_WORK=work,
                           THREADS=os.environ.get("THREADS", "4"))
        if arguments.spef:
            environment["IR_SPEF"] = os.path.abspath(arguments.spef)
        log = os.path.join(work, "ir_shift%s.log" % ("_negative" if arguments.negative else ""))
        command = ["openroad", "-exit", "-no_init", os.path.join(ROOT, "tests", "ir_shift", "ir_shift.tcl")]
        with open(log, "w") as stream:
            try:
                code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                      cwd=work, timeout=arguments.timeout).returncode
            except FileNotFoundError:
                raise CheckError("openroad is not installed")
            except subprocess.TimeoutExpired:
                raise CheckError("openroad timed out after %d s (see %s)" % (arguments.timeout, log))
        with open(log) as stream:
            text = stream.read()
        # A source that covers no node of the grid is dropped by the solver,
        # which then feeds the net where it likes.
        if re.search(r"PSM-00(7[0-9]|21)\]", text):
            raise CheckError("the solver did not take the feed points as given (see %s)" % log)
        rails = re.findall(r"^IR (PASS|FAIL) (\w+) (.*)$", text, re.M)
        verdict = re.findall(r"^IR RESULT (PASS|FAIL)$", text, re.M)
        power = re.findall(r"^IR power: (.*)$", text, re.M)
        if code != 0 or len(verdict) != 1 or len(rails) != len(RAILS) or len(power) != 1:
            errors = re.findall(r"^Error: (.*)$", text, re.M)
            reason = errors[-1] if errors else "the analysis ended without a result, exit code %d" % code
            raise CheckError("%s (see %s)" % (reason, log))
    except CheckError as error:
        print("ir_shift: FAIL (cannot run: %s)" % error)
        return 1

    summary = "; ".join("%s %s" % (rail, detail.split(",")[0] + "," + detail.split(",")[1]) for _, rail, detail in rails)
    passed = verdict[0] == "PASS"
    if arguments.negative:
        print("ir_shift negative: %s (one feed point per rail: %s)" % ("FAIL" if passed else "PASS", summary))
        return 1 if passed else 0
    print("ir_shift: %s (%s; %s; log %s)" % ("PASS" if passed else "FAIL", summary, power[0], log))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
