#!/usr/bin/env python3
# ============================================================================
# verdict.py : one check's verdict over its sessions, pending row
# ============================================================================

import argparse
import os
import sys

KEY_WIDTH = 15


def read_session(path):
    """Figures and failures of one session; a session without its closing
    line did not finish."""
    log = os.path.splitext(path)[0] + ".log"
    if not os.path.exists(path):
        return [], [f"wrote no result, see {log}"]
    figures, failures, done = [], [], False
    with open(path) as result:
        for line in result:
            line = line.rstrip("\n")
            kind, _, text = line.partition(" ")
            if kind == "figure":
                figures.append(text)
            elif kind == "fail":
                failures.append(text)
            elif kind == "done":
                done = True
            else:
                failures.append("unparsed result line: " + line)
    if not done:
        failures.append(f"did not finish, see {log}")
    return figures, failures


NOTE_MARK = " | "


def update_pending(pending, key, reason):
    """Replace this key's row, or drop it when reason is None. A note after
    the mark in the old row (cause and attempts) is kept. Other rows stay as
    they are."""
    rows = []
    if os.path.exists(pending):
        with open(pending) as existing:
            rows = existing.read().splitlines()
    own = [row for row in rows if row.split(maxsplit=1)[:1] == [key]]
    kept = [row for row in rows if row not in own]
    note = ""
    if own and NOTE_MARK in own[0]:
        note = NOTE_MARK + own[0].split(NOTE_MARK, 1)[1]
    if reason is not None:
        kept.append(key.ljust(KEY_WIDTH - 2) + "  " + reason + note)
    if kept == rows:
        return
    if kept:
        with open(pending + ".new", "w") as updated:
            updated.write("\n".join(kept) + "\n")
        os.replace(pending + ".new", pending)
    elif os.path.exists(pending):
        os.remove(pending)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("sessions", nargs="+", help="LABEL=RESULT_FILE")
    args = parser.parse_args()

    if ":" in args.key:
        sys.exit("verdict: a project check's key has no colon")

    misses = []
    for session in args.sessions:
        label, _, path = session.partition("=")
        figures, failures = read_session(path)
        print(f"--- {label}")
        for text in figures:
            print("  " + text)
        for text in failures:
            print("  FAIL " + text)
        misses.extend(f"{label} {text}" for text in failures)

    print(f"pending list: {args.pending}")
    if misses:
        reason = misses[0]
        if len(misses) > 1:
            reason += f" (and {len(misses) - 1} more)"
        print(f"CHECK FAIL {args.key}: {reason}")
        update_pending(args.pending, args.key, reason)
        sys.exit(1)
    print(f"CHECK PASS {args.key}")
    update_pending(args.pending, args.key, None)


if __name__ == "__main__":
    main()
