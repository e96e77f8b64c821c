#!/usr/bin/env python3
# Power feed points of the top

import argparse
import sys
import tomllib
from collections import Counter

SIGNOFF = "signoff/srs_top_1228.toml"
WRITTEN = "build/srs_top/power_sources.toml"
SHOWN = 20


class CannotRun(Exception):
    pass


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except OSError as error:
        raise CannotRun("cannot read %s: %s" % (path, error))
    except tomllib.TOMLDecodeError as error:
        raise CannotRun("cannot parse %s: %s" % (path, error))


def feed_points(sources, path):
    """Every net's feed points as (layer, x, y), in the order listed."""
    if not isinstance(sources, dict) or not sources:
        raise CannotRun("%s gives no sources" % path)
    points = {}
    for net, listed in sources.items():
        if not isinstance(listed, list) or not listed:
            raise CannotRun("%s: sources.%s is not a list of points" % (path, net))
        points[net] = []
        for index, point in enumerate(listed, start=1):
            if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in point[1:])):
                raise CannotRun("%s: sources.%s point %d is not [layer, x, y]: %r" % (path, net, index, point))
            points[net].append((point[0], float(point[1]), float(point[2])))
    return points


def shown(point):
    return '["%s", %.3f, %.3f]' % point


# List what one side has and the other lacks
def one_sided(net, extra, path, found):
    for point, count in sorted(extra.items(), key=lambda item: (item[0][1], item[0][2], item[0][0])):
        times = "" if count == 1 else " (%d times)" % count
        found.append("%s %s%s: only in %s" % (net, shown(point), times, path))


def main():
    parser = argparse.ArgumentParser(
        description="Check that the top's sign-off feed points equal those that the power grid step wrote.")
    parser.add_argument("--signoff", default=SIGNOFF, help="sign-off configuration with [power] sources")
    parser.add_argument("--written", default=WRITTEN, help="feed points written by the power grid step")
    arguments = parser.parse_args()

    try:
        print("power sources: reading %s and %s" % (arguments.signoff, arguments.written))
        configured = read_toml(arguments.signoff)
        power = configured.get("power")
        if not isinstance(power, dict):
            raise CannotRun("%s has no [power] table" % arguments.signoff)
        kept = feed_points(power.get("sources"), arguments.signoff)
        written = feed_points(read_toml(arguments.written).get("sources"), arguments.written)
    except CannotRun as error:
        print("power sources: FAIL, cannot run: %s" % error)
        return 1

    # Compare the points as sets, since the analysis has no use for their order
    found = []
    for net in sorted(set(kept) | set(written)):
        if net not in kept:
            found.append("%s: no sources.%s in %s" % (net, net, arguments.signoff))
            continue
        if net not in written:
            found.append("%s: no sources.%s in %s" % (net, net, arguments.written))
            continue
        kept_count = Counter(kept[net])
        written_count = Counter(written[net])
        before = len(found)
        one_sided(net, kept_count - written_count, arguments.signoff, found)
        one_sided(net, written_count - kept_count, arguments.written, found)
        if len(found) > before:
            continue
        order = "" if kept[net] == written[net] else ", listed in another order"
        print("power sources: %s %d points alike%s" % (net, len(kept[net]), order))

    if found:
        print("power sources: FAIL: [power] sources in %s differ from %s, %d differences; copy the points again"
              % (arguments.signoff, arguments.written, len(found)))
        for line in found[:SHOWN]:
            print("  " + line)
        if len(found) > SHOWN:
            print("  and %d more" % (len(found) - SHOWN))
        return 1
    print("power sources: PASS: [power] sources in %s equal %s, %s"
          % (arguments.signoff, arguments.written,
             ", ".join("%s %d" % (net, len(kept[net])) for net in sorted(kept))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
