import argparse
import os
import sys

from .case import CaseError, parse_file
from .expected import expected_lines, stimulus_lines
from .model import Model
from .outcomes import read_aimed_drops, read_descriptor_outcomes, read_outcomes, read_record_outcomes


def main(argv=None):
    parser = argparse.ArgumentParser(prog="nicmodel",
                                     description="write the stimulus and expected output of a case")
    parser.add_argument("case")
    parser.add_argument("--out", required=True, help="output directory")
    parser.add_argument("--outcomes", metavar="CAPTURE",
                        help="take the outcome of each configuration write that races an OPEN, "
                             "and of each port drop that the case can't time, from this capture "
                             "and write the expected output again")
    args = parser.parse_args(argv)

    name = os.path.basename(args.case)
    if name.endswith(".case"):
        name = name[:-len(".case")]
    stim_path = os.path.join(args.out, name + ".stim")
    races_path = os.path.join(args.out, name + ".races")
    try:
        model = Model()
        if args.outcomes:
            model.outcomes = read_outcomes(args.outcomes)
            model.descriptor_outcomes = read_descriptor_outcomes(args.outcomes)
            model.aimed_drops = read_aimed_drops(args.outcomes)
            model.record_outcomes = read_record_outcomes(args.outcomes)
        model.run_case(parse_file(args.case))
    except (CaseError, OSError) as error:
        print(f"nicmodel: {args.case}: {error}", file=sys.stderr)
        return 1
    for warning in model.warnings:
        print(f"nicmodel: {args.case}: warning: {warning}", file=sys.stderr)

    stimulus = "\n".join(stimulus_lines(model, name)) + "\n"
    os.makedirs(args.out, exist_ok=True)
    if args.outcomes:
        # the outcomes must not change what the testbench was given, apart from the hold
        # lines, which may follow the outcome of a drop
        try:
            with open(stim_path) as handle:
                given = [line for line in handle.read().splitlines() if not line.startswith("H ")]
            same = given == stimulus_lines(model, name, holds=False)
        except OSError:
            same = False
        if not same:
            print(f"nicmodel: {args.case}: stimulus differs from {stim_path}", file=sys.stderr)
            return 1
        applied = sum(race[3] for race in model.races)
        settled = [race for race in model.drop_races if race[3] is not None]
        down = sum(race[4] for race in settled)
        print(f"nicmodel: {len(model.races)} configuration writes race an OPEN or CLOSE, {applied} "
              f"applied, {len(model.races) - applied} refused; {len(settled)} "
              f"connections settled after a drop, {down} port down; "
              f"{len(model.refused_acks)} ACKs refused at a drop; {len(model.aimed)} aimed resets, "
              f"{sum(aimed[2] for aimed in model.aimed)} drops; {len(model.slot_races)} slot writes "
              f"race a switch, {sum(race[3] for race in model.slot_races)} applied; "
              f"{len(model.drained_switches)} switches found by a host or core reset, "
              f"{sum(bool(entry[3]) for entry in model.drained_switches)} KeyUpdates abandoned")
    else:
        with open(stim_path, "w") as handle:
            handle.write(stimulus)

    if os.path.exists(races_path):
        os.remove(races_path)
    if model.races or model.drop_races or model.aimed or model.slot_races or model.switch_races \
            or model.injection_races or model.drained_switches:
        with open(races_path, "w") as handle:
            handle.write(f"# outcomes taken from the capture in {name}, written by nicmodel\n")
            for index, connection, word, applied in model.races:
                outcome = ("applied" if applied else "refused") if args.outcomes else "predicted-refused"
                handle.write(f"{index} {connection} {word} {outcome}\n")
            for port, connection, kind, ordinal, down in model.drop_races:
                if kind == 3 and ordinal is None:
                    handle.write(f"drop {port} {connection} ack-in-window\n")
                    continue
                outcome = "predicted-open" if down is None else ("port-down" if down else "open")
                handle.write(f"drop {port} {connection} kind {kind} ordinal {ordinal} {outcome}\n")
            for index, slot, word, applied in model.slot_races:
                outcome = ("applied" if applied else "refused") if args.outcomes else "predicted-refused"
                handle.write(f"slot {index} {slot} {word} {outcome}\n")
            for port, connection, ordinal in model.switch_races:
                outcome = "from-capture" if args.outcomes else "predicted-bound"
                handle.write(f"switch {port} {connection} control {ordinal} {outcome}\n")
            for slot, word in model.injection_races:
                handle.write(f"inject slot {slot} word {word} behind a switch\n")
            for port, connection, sequence, abandoned in model.drained_switches:
                outcome = "predicted-abandoned" if abandoned is None else \
                    ("abandoned" if abandoned else "sent")
                handle.write(f"switch-drop {port} {connection} seq {sequence} {outcome}\n")
            for number, (domain, index, drops) in enumerate(model.aimed):
                outcome = f"{drops} drops" if args.outcomes else "predicted-one-drop"
                handle.write(f"aimed {number} {domain} {index} {outcome}\n")
    with open(os.path.join(args.out, name + ".exp"), "w") as handle:
        handle.write("\n".join(expected_lines(model, name)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
