"""Compares freshly captured partition workload cases with the committed ones.

usage: python3 tests/capture/compare_cases.py NEW_CASES COMMITTED_CASES

Both folders hold slice_workload/ and est_workload/ as tests/capture/run.sh
writes them. Every file must be equal, line for line, except where a
partition bench does not judge a value, by the bench's own rules:

- slice rd_data (output) and estimator rd_data (input, the four slices'
  rd_data): not defined from edge F+1 of a reset until the first answer after
  it, the third edge after the first request once the reset is released.
  Requests and resets are read from slice_workload/control.hex.
- estimator rpt_data (output): not defined while rpt_valid is 0, nor before
  edge F+1 of the first reset. rpt_valid and the reset are read from
  est_workload/status.hex and est_workload/control.hex.

control.hex and status.hex must themselves be equal, so the windows are the
same for both sets. Exit 0 when the sets agree, 1 when they differ anywhere
else, 2 when a file is missing or a line can't be read.
"""

import os
import sys

NEVER = 1 << 62


class ReadError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    with open(path) as source:
        return source.read().splitlines()


def read_records(path):
    """Returns {cycle: value} of a capture file, as $readmemh fills it."""
    records = {}
    address = 0
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        try:
            if text.startswith("@"):
                address = int(text[1:], 16)
                continue
            records[address] = int(text, 16)
        except ValueError:
            raise ReadError(f"{path}:{number}: can't read '{text}'")
        address += 1
    return records


def values(records, width, last_edge):
    """Value held at each edge 1..last_edge, from records whose top bit marks a change."""
    held = 0
    mask = (1 << width) - 1
    result = [0] * (last_edge + 1)
    for cycle in range(1, last_edge + 1):
        record = records.get(cycle, 0)
        if record >> width & 1:
            held = record & mask
        result[cycle] = held
    return result


def record_width(path):
    """Width of a capture file's value, from its second comment line's field list."""
    # The field list is '{1, a, b} ...'; the width comes from the data itself:
    # the top set bit of every record is the change marker.
    records = read_records(path)
    widths = {value.bit_length() - 1 for value in records.values() if value}
    if len(widths) != 1:
        raise ReadError(f"{path}: records of {sorted(widths)} bits, expected one width")
    return widths.pop()


def rd_data_defined(control, last_edge):
    """Edges at which rd_data is judged, by the slice bench's rule.

    control holds {rst_n, rd_en, rd_bin[8:0], rd_lane[0]} at each edge.
    """
    defined = [False] * (last_edge + 1)
    in_reset = False
    released = False
    judge_from = NEVER
    reset_acts = NEVER
    for cycle in range(1, last_edge + 1):
        if cycle == reset_acts:
            judge_from = NEVER
        defined[cycle] = cycle >= judge_from
        word = control[cycle]
        rst_n = word >> 11 & 1
        rd_en = word >> 10 & 1
        if not rst_n:
            if not in_reset:
                reset_acts = cycle + 2
            in_reset = True
            released = False
        elif in_reset:
            in_reset = False
            released = True
        elif released and rd_en and judge_from == NEVER:
            judge_from = cycle + 3
    return defined


def rpt_data_defined(control, status, last_edge):
    """Edges at which rpt_data is judged, by the estimator bench's rule.

    control holds {rst_n, win_start, win_bins, rpt_ready} with rst_n at bit 12; status holds
    {..., rpt_valid, rpt_last} with rpt_valid at bit 1.
    """
    defined = [False] * (last_edge + 1)
    judge_from = NEVER
    for cycle in range(1, last_edge + 1):
        defined[cycle] = cycle >= judge_from and bool(status[cycle] >> 1 & 1)
        if not control[cycle] >> 12 & 1 and judge_from == NEVER:
            judge_from = cycle + 2
    return defined


def compare(new, committed):
    problems = []
    notes = []
    run_new = read_lines(os.path.join(new, "slice_workload", "run.hex"))
    run_committed = read_lines(os.path.join(committed, "slice_workload", "run.hex"))
    if run_new != run_committed:
        problems.append("slice_workload/run.hex differs")
        return problems, notes
    run = read_records(os.path.join(committed, "slice_workload", "run.hex"))
    if 0 not in run:
        raise ReadError("slice_workload/run.hex has no last edge")
    last_edge = run[0]

    for part in ("slice_workload", "est_workload"):
        names_new = sorted(os.listdir(os.path.join(new, part)))
        names_committed = sorted(os.listdir(os.path.join(committed, part)))
        if names_new != names_committed:
            problems.append(f"{part}: files {names_new}, committed {names_committed}")

    def read_values(folder, part, name, width):
        return values(read_records(os.path.join(folder, part, name)), width, last_edge)

    slice_control = read_values(committed, "slice_workload", "control.hex", 12)
    est_control = read_values(committed, "est_workload", "control.hex", 13)
    est_status = read_values(committed, "est_workload", "status.hex", 16)
    rd_defined = rd_data_defined(slice_control, last_edge)
    rpt_defined = rpt_data_defined(est_control, est_status, last_edge)
    judged = {
        ("slice_workload", "rd_data.hex"): (64, rd_defined),
        ("est_workload", "rd_data.hex"): (256, rd_defined),
        ("est_workload", "rpt_data.hex"): (64, rpt_defined),
    }

    for part in ("slice_workload", "est_workload"):
        for name in sorted(os.listdir(os.path.join(committed, part))):
            new_path = os.path.join(new, part, name)
            committed_path = os.path.join(committed, part, name)
            if not os.path.isfile(new_path):
                continue
            new_lines = read_lines(new_path)
            committed_lines = read_lines(committed_path)
            if new_lines == committed_lines:
                notes.append(f"{part}/{name}: equal")
                continue
            if (part, name) not in judged:
                problems.append(f"{part}/{name}: differs, and every value of it is judged")
                continue
            header_new = [line for line in new_lines if line.startswith("//")]
            header_committed = [line for line in committed_lines if line.startswith("//")]
            if header_new != header_committed:
                problems.append(f"{part}/{name}: the comment lines differ")
                continue
            width, defined = judged[(part, name)]
            for path in (new_path, committed_path):
                if record_width(path) != width:
                    raise ReadError(f"{path}: not {width} bits wide")
            value_new = values(read_records(new_path), width, last_edge)
            value_committed = values(read_records(committed_path), width, last_edge)
            differing = [cycle for cycle in range(1, last_edge + 1) if value_new[cycle] != value_committed[cycle]]
            judged_misses = [cycle for cycle in differing if defined[cycle]]
            if judged_misses:
                shown = ", ".join(str(cycle) for cycle in judged_misses[:5])
                problems.append(f"{part}/{name}: differs at {len(judged_misses)} judged edges ({shown})")
            else:
                notes.append(f"{part}/{name}: differs at {len(differing)} edges, none of them judged "
                             f"({sum(defined[1:])} judged edges)")
    return problems, notes


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    try:
        problems, notes = compare(sys.argv[1], sys.argv[2])
    except ReadError as error:
        print(f"CASES ERROR {error}")
        return 2
    for note in notes:
        print(f"- {note}")
    for problem in problems:
        print(f"MISMATCH {problem}")
    if problems:
        print(f"CASES DIFFER: {len(problems)} files")
        return 1
    print("CASES AGREE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
