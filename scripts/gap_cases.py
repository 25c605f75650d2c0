#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases as gc  # noqa: E402
from run_cases import CannotRun, rtl_files, write_sram_model, two_state_assertions  # noqa: E402
from tmo_model import TmoModel, write_hex  # noqa: E402

WIDTH = 128
HEIGHT = 8
STUCK_LIMIT = 3000
GRID_DELAY = 100
RUN_TIMEOUT = 120
OUTCOMES = os.path.join(ROOT, "scripts", "gap_outcomes.txt")
OUTCOME_COLUMNS = ("stream", "input", "pixel", "A", "B", "C", "assertions")
OUTCOME_VALUES = {"input": ("taken", "stalled"), "pixel": ("next", "waits", "-"), "A": ("right", "wrong", "-"),
                  "B": ("right", "wrong", "-"), "C": ("right", "wrong", "-"), "assertions": ("none", "fire")}

# The observer holds pix_out_ready high, offers every word as soon as the one
# before it is taken, and streams the grid freely. It prints each transfer.
# Where no input word is taken for STUCK_LIMIT cycles it reports the stall,
# resets the block and goes on with the recovery stream, if there is one. A
# late grid is held back until GRID_DELAY cycles after a given word is taken.
OBSERVER = r"""`timescale 1ns/1ps

module gap_observer;

  localparam int STUCK_LIMIT = %(stuck)d;
  localparam int GRID_DELAY = %(grid_delay)d;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] scan_out;
  logic pix_in_valid = 1'b0;
  logic pix_in_ready;
  logic [43:0] word = '0;
  logic pix_out_valid;
  logic [35:0] pix_out_data;
  logic pix_out_sof;
  logic pix_out_eol;
  logic pix_out_eof;
  logic pix_out_status;
  logic grid_valid = 1'b0;
  logic grid_ready;
  logic [99:0] node = '0;

  bodrog_tmo dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .pix_in_data    (word[35:0]),
    .pix_in_sof     (word[42]),
    .pix_in_eol     (word[41]),
    .pix_in_eof     (word[40]),
    .pix_in_cfg     (word[43]),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (1'b1),
    .pix_out_data   (pix_out_data),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol),
    .pix_out_eof    (pix_out_eof),
    .pix_out_status (pix_out_status),
    .grid_valid     (grid_valid),
    .grid_ready     (grid_ready),
    .grid_data      ({32'd0, node[95:0]}),
    .grid_sof       (node[96]),
    .grid_eol       (node[97])
  );

  always begin
    #%(low_ns).3f clk = 1'b1;
    #%(high_ns).3f clk = 1'b0;
  end

  logic [43:0] inputs [%(inputs)d];
  logic [99:0] grids [%(grids)d];
  int input_index = 0;
  int grid_index = 0;
  int input_end = %(input_end)d;
  int grid_end = %(grid_end)d;
  int reset_at = %(reset_at)d;      // input word after which the block is reset, once the output has drained
  int grid_after = %(grid_after)d;  // input word whose taking releases a late grid, -1 for none
  int grid_release = -1;
  int cycle = 0;
  int last_taken = 0;
  int reset_edges = -1;
  bit reset_done = 1'b0;
  bit recovered = 1'b0;

  initial begin
    $readmemh("%(input_file)s", inputs);
    $readmemh("%(grid_file)s", grids);
  end

  task automatic start_reset(input int next_input, input int next_grid, input int last_input, input int last_grid);
    $display("RESET %%0d", cycle);
    rst_n <= 1'b0;
    reset_edges = 1;
    input_index = next_input;
    grid_index = next_grid;
    input_end = last_input;
    grid_end = last_grid;
    grid_after = -1;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (pix_out_valid)
      $display("OUT %%0d %%b%%b%%b%%b %%h", cycle, pix_out_status, pix_out_sof, pix_out_eol, pix_out_eof, pix_out_data);
    if (pix_in_valid && pix_in_ready) begin
      $display("IN %%0d %%0d", input_index, cycle);
      if (input_index == grid_after)
        grid_release = cycle + GRID_DELAY;
      input_index++;
      last_taken = cycle;
    end
    if (grid_valid && grid_ready)
      grid_index++;
    if (cycle == 10)
      rst_n <= 1'b1;
    if (reset_edges > 0)
      reset_edges++;
    if (reset_edges == 8) begin
      rst_n <= 1'b1;
      reset_edges = -1;
      last_taken = cycle;
    end else if (reset_edges < 0 && rst_n) begin
      if (reset_at >= 0 && !reset_done && input_index > reset_at && cycle - last_taken > 40) begin
        reset_done = 1'b1;
        start_reset(%(resume_input)d, %(resume_grid)d, %(main_input_end)d, %(main_grid_end)d);
      end else if (input_index < input_end && cycle - last_taken > STUCK_LIMIT) begin
        $display("STUCK %%0d %%0d", cycle, input_index);
        if (recovered) begin
          $display("END %%0d", cycle);
          $finish;
        end
        recovered = 1'b1;
        start_reset(%(recover_input)d, %(recover_grid)d, %(words)d, %(grids)d);
      end else if (input_index >= input_end && grid_index >= grid_end && cycle - last_taken > 400) begin
        $display("END %%0d", cycle);
        $finish;
      end
    end
    pix_in_valid <= rst_n && reset_edges < 0 && input_index < input_end;
    word <= input_index < input_end ? inputs[input_index] : '0;
    grid_valid <= rst_n && reset_edges < 0 && grid_index < grid_end
                  && (grid_after < 0 || (grid_release >= 0 && cycle >= grid_release));
    node <= grid_index < grid_end ? grids[grid_index] : '0;
  end

endmodule
"""


# STREAMS

def set_flags(word, eol=None, eof=None, sof=None):
    for bit, value in ((41, eol), (40, eof), (42, sof)):
        if value is not None:
            word = word | (1 << bit) if value else word & ~(1 << bit)
    return word


class Scenario:
    # words and grid as sent; the expected data of each pixel sent (None where
    # no reference applies) and the pixel ranges of frames A, B and C; an
    # optional reset once a given word is taken; the recovery stream after a
    # stall

    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.words = []
        self.grid = []
        self.expected = []
        self.frames = []
        self.reset_at = -1
        self.resume = (0, 0)
        self.main_end = None
        self.recovery = None
        self.watch = None
        self.grid_after = -1


def build_scenarios():
    rng = random.Random(120)
    curve = gc.curve_s()
    pixels = [gc.full_pixels(rng, WIDTH, HEIGHT) for _ in range(3)]
    grids = [gc.grid_words(rng, WIDTH, HEIGHT) for _ in range(3)]
    words = [gc.frame(frame, WIDTH) for frame in pixels]
    modes = gc.modes(1, 1, 0, 0)
    setup = gc.curve_packet(curve) + modes
    frame_pixels = WIDTH * HEIGHT
    reference = [word & 0xFFFFFFFFF for word in TmoModel(sum(grids, []), knots=gc.KNOTS).run(setup + sum(words, []))]
    scenarios = []

    def ranges(first):
        return [(name, first + index * frame_pixels, first + (index + 1) * frame_pixels)
                for index, name in enumerate("BC")]

    def plain(name, text, change=None, grid_a=None, watch=False):
        scenario = Scenario(name, text)
        sent = list(words[0])
        if change:
            change(sent)
        scenario.words = setup + sent + words[1] + words[2]
        if watch:
            scenario.watch = (len(setup) + len(sent), "frame B's first pixel")
        scenario.grid = (grid_a if grid_a is not None else grids[0]) + grids[1] + grids[2]
        scenario.expected = list(reference)
        scenario.frames = [("A", 0, frame_pixels)] + ranges(frame_pixels)
        scenarios.append(scenario)

    line = WIDTH
    plain("well_formed", "the same three frames, well formed", watch=True)
    plain("missing_eol", "no eol on the last pixel of line 3 of frame A",
          lambda sent: sent.__setitem__(4 * line - 1, set_flags(sent[4 * line - 1], eol=0)))
    plain("extra_eol", "an eol on pixel 63 of line 2 of frame A",
          lambda sent: sent.__setitem__(2 * line + 63, set_flags(sent[2 * line + 63], eol=1)))
    plain("missing_eof", "no eof on the last pixel of frame A",
          lambda sent: sent.__setitem__(len(sent) - 1, set_flags(sent[-1], eof=0)))
    plain("extra_eof", "an eof on the last pixel of line 3 of frame A, lines 4 to 7 follow without sof",
          lambda sent: sent.__setitem__(4 * line - 1, set_flags(sent[4 * line - 1], eof=1)))
    plain("sof_mid_frame", "a sof on the first pixel of line 4 of frame A",
          lambda sent: sent.__setitem__(4 * line, set_flags(sent[4 * line], sof=1)))

    # A configuration word at a line start without a credit, where the row
    # check holds the next pixel until its credit comes: after frame A, and
    # before frame A with its grid late, as after a reset
    malformed = (("header", "a modes header without eof",
                  gc.pack_input(1, 1, 0, 0, gc.config_header(gc.TARGET_MODES, 0))),
                 ("data_word", "a data word without header or eof", gc.stray_word(gc.mode_value(stats=1))[0]))
    for kind, text, word in malformed:
        plain("%s_then_pixel" % kind, "%s after frame A, then frame B" % text,
              lambda sent, word=word: sent.append(word), watch=True)
    for kind, text, word in malformed:
        scenario = Scenario("%s_then_pixel_grid_late" % kind, "%s before frame A, whose grid comes %d cycles after "
                            "it is taken, then frames A, B and C" % (text, GRID_DELAY))
        scenario.words = setup + [word] + words[0] + words[1] + words[2]
        scenario.grid = sum(grids, [])
        scenario.expected = list(reference)
        scenario.frames = [("A", 0, frame_pixels)] + ranges(frame_pixels)
        scenario.grid_after = len(setup)
        scenario.watch = (len(setup) + 1, "frame A's first pixel")
        scenarios.append(scenario)

    columns = WIDTH // 64 + 1
    first = grids[0]
    short_row = first[:columns - 2] + [first[columns - 2] | (1 << 97)] + first[columns:]
    long_row = first[:columns - 1] + [first[columns - 1] & ~(1 << 97), first[columns - 1] | (1 << 97)] + \
        first[columns:]
    plain("short_grid_row", "row 0 of frame A's grid has %d nodes instead of %d" % (columns - 1, columns),
          grid_a=short_row)
    plain("long_grid_row", "row 0 of frame A's grid has %d nodes instead of %d" % (columns + 1, columns),
          grid_a=long_row)

    # A reset once the first pixel of line 4 of frame A is taken and out. The
    # source then sends the modes again and either restarts frame A at its sof
    # or goes on with line 4, and frames B and C follow. The grids start again
    # after the reset. The active curve is kept through the reset.
    taken = 4 * line + 1
    restart = TmoModel(sum(grids, []), knots=gc.KNOTS, active=curve, shadow=curve)
    restart_reference = [word & 0xFFFFFFFFF for word in restart.run(modes + sum(words, []))]
    for name, text, after, expected in (
            ("reset_restart", "a reset after the first pixel of line 4 of frame A, then the modes, frame A from "
             "its sof, and frames B and C", words[0], restart_reference),
            ("reset_continue", "a reset after the first pixel of line 4 of frame A, then the modes, the rest of "
             "frame A, and frames B and C", words[0][taken:],
             [None] * (frame_pixels - taken) + restart_reference[frame_pixels:])):
        scenario = Scenario(name, text)
        scenario.words = setup + words[0][:taken] + modes + after + words[1] + words[2]
        scenario.grid = grids[0] + sum(grids, [])
        scenario.reset_at = len(setup) + taken - 1
        scenario.resume = (len(setup) + taken, len(grids[0]))
        scenario.expected = reference[:taken] + expected
        scenario.frames = [("A", 0, taken + len(after))] + ranges(taken + len(after))
        scenarios.append(scenario)

    # After a stall the block is reset and given the modes and frame B alone.
    for scenario in scenarios:
        scenario.main_end = (len(scenario.words), len(scenario.grid))
        scenario.recovery = (len(scenario.words), len(scenario.grid))
        scenario.words = scenario.words + modes + words[1]
        scenario.grid = scenario.grid + grids[1]
    return scenarios, restart_reference[frame_pixels:2 * frame_pixels]


# RUNS

def observer_source(scenario, folder, period_ps):
    input_file = os.path.join(folder, "inputs.hex")
    grid_file = os.path.join(folder, "grid.hex")
    write_hex(input_file, 11, scenario.words)
    write_hex(grid_file, 25, scenario.grid)
    if scenario.reset_at >= 0:
        input_end, grid_end = scenario.reset_at + 1, scenario.resume[1]
    else:
        input_end, grid_end = scenario.main_end
    return OBSERVER % {
        "low_ns": (period_ps - period_ps // 2) / 1000, "high_ns": (period_ps // 2) / 1000, "stuck": STUCK_LIMIT, "grid_delay": GRID_DELAY, "grid_after": scenario.grid_after,
        "inputs": len(scenario.words), "grids": len(scenario.grid), "input_file": input_file, "grid_file": grid_file,
        "input_end": input_end, "grid_end": grid_end, "reset_at": scenario.reset_at,
        "resume_input": scenario.resume[0], "resume_grid": scenario.resume[1], "main_input_end": scenario.main_end[0],
        "main_grid_end": scenario.main_end[1], "recover_input": scenario.recovery[0],
        "recover_grid": scenario.recovery[1], "words": len(scenario.words),
    }


def run(scenario, rtl_list, sram, work, period_ps):
    folder = os.path.join(work, scenario.name)
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, "gap_observer.sv")
    with open(source, "w") as handle:
        handle.write(observer_source(scenario, folder, period_ps))
    binary = os.path.join(folder, "obj", "gap_observer")
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        status = subprocess.run(["verilator", "--binary", "--timing", "--assert", "--no-stop-fail", "-Wno-fatal",
                                 "-j", "4", "--x-initial", "unique", "--x-assign", "unique", "--top-module",
                                 "gap_observer", "--Mdir", os.path.join(folder, "obj"), "-o", "gap_observer",
                                 "-f", rtl_list, sram, os.path.join(ROOT, "tb", "cells", "ICGx2_ASAP7_75t_L.sv"),
                                 source], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CannotRun("%s: the build failed, see %s" % (scenario.name, log))
    try:
        result = subprocess.run([binary], cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CannotRun("%s: time-out after %d s" % (scenario.name, RUN_TIMEOUT))
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.stdout + result.stderr


def judge(scenario, text, recovery_reference, period_ps):
    # notes on what the block did, and the outcome in the terms of the table
    outputs = []
    resets = []
    taken = {}
    stuck = None
    ended = False
    for line in text.splitlines():
        fields = line.split()
        if line.startswith("OUT "):
            outputs.append(int(fields[3], 16))
        elif line.startswith("IN ") and not resets:
            taken[int(fields[1])] = int(fields[2])
        elif line.startswith("RESET "):
            resets.append(len(outputs))
        elif line.startswith("STUCK "):
            stuck = (int(fields[1]), int(fields[2]))
        elif line.startswith("END "):
            ended = True
    if not ended:
        raise CannotRun("%s: the observer never ended; last line %r" % (scenario.name, text.splitlines()[-1:]))

    notes = []
    observed = {}
    data = outputs
    if scenario.reset_at >= 0:
        notes.append("%d pixels of frame A out before the reset" % (resets[0] if resets else len(outputs)))
    if stuck:
        notes.append("input stalled from cycle %d with input word %d waiting, until the reset"
                     % (stuck[0] - STUCK_LIMIT, stuck[1]))
        data, recovery = outputs[:resets[-1]], outputs[resets[-1]:]
        recovered = recovery == recovery_reference
        notes.append("after the reset, the modes and frame B alone came out %s"
                     % ("right" if recovered else "WRONG (%d words, %d expected)"
                        % (len(recovery), len(recovery_reference))))
        observed["input"] = "stalled" if recovered else "stalled without recovery"
    else:
        notes.append("every word taken")
        observed["input"] = "taken"
    if scenario.watch:
        index, label = scenario.watch
        if index in taken and index - 1 in taken:
            gap = taken[index] - taken[index - 1]
            notes.append("%s taken at cycle %d, %d cycle%s after the word before it"
                         % (label, taken[index], gap, "" if gap == 1 else "s"))
            observed["pixel"] = "next" if gap == 1 else "waits"
        else:
            notes.append("%s or the word before it not taken before any reset" % label)
            observed["pixel"] = "not taken"
    else:
        observed["pixel"] = "-"
    for name, start, end in scenario.frames:
        out = max(0, min(end, len(data)) - start)
        wrong = [index - start for index in range(start, start + out)
                 if scenario.expected[index] is not None and data[index] != scenario.expected[index]]
        unknown = sum(1 for index in range(start, end) if scenario.expected[index] is None)
        notes.append("frame %s: %d of %d pixels out, %s%s" % (
            name, out, end - start, "%d differ from the well-formed reference (first at pixel %d)"
            % (len(wrong), wrong[0]) if wrong else "none differs from the well-formed reference",
            ", %d pixels without a reference" % unknown if unknown else ""))
        observed[name] = ("wrong" if wrong else "right") if out == end - start else "%d of %d out" % (out, end - start)
    if len(data) > scenario.frames[-1][2]:
        notes.append("%d output words more than pixels sent" % (len(data) - scenario.frames[-1][2]))
        observed["input"] += " with %d extra output words" % (len(data) - scenario.frames[-1][2])
    asserted = {}
    for what, edges in two_state_assertions(text, period_ps):
        asserted.setdefault(what, edges[0])
    if asserted:
        notes.append("%s" % "; ".join("%s, first at cycle %d" % item for item in asserted.items()))
    observed["assertions"] = "fire" if asserted else "none"
    return notes, observed


# OUTCOMES

def read_outcomes(path, scenarios):
    try:
        with open(path) as handle:
            rows = [line.split() for line in handle if line.strip()]
    except OSError as error:
        raise CannotRun("no outcome table: %s" % error)
    if not rows or tuple(rows[0]) != OUTCOME_COLUMNS:
        raise CannotRun("%s does not begin with the columns %s" % (path, " ".join(OUTCOME_COLUMNS)))
    outcomes = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(OUTCOME_COLUMNS):
            raise CannotRun("%s line %d: %d fields, %d expected" % (path, number, len(row), len(OUTCOME_COLUMNS)))
        expected = dict(zip(OUTCOME_COLUMNS[1:], row[1:]))
        for column, value in expected.items():
            if value not in OUTCOME_VALUES[column]:
                raise CannotRun("%s line %d: %s is not an outcome of column %s" % (path, number, value, column))
        if row[0] in outcomes:
            raise CannotRun("%s line %d: stream %s is listed twice" % (path, number, row[0]))
        outcomes[row[0]] = expected
    names = set(scenario.name for scenario in scenarios)
    if names != set(outcomes):
        raise CannotRun("%s: streams without an outcome: %s; outcomes of no stream: %s"
                        % (path, " ".join(sorted(names - set(outcomes))) or "none",
                           " ".join(sorted(set(outcomes) - names)) or "none"))
    return outcomes


def misses(expected, observed):
    return ["%s expected %s, observed %s" % (column, value, observed.get(column, "nothing"))
            for column, value in expected.items() if value != "-" and observed.get(column) != value]


def main():
    parser = argparse.ArgumentParser(description="Drive malformed streams with the local unit on and report what "
                                                 "the block does.")
    parser.add_argument("--source", default=ROOT, help="tree whose rtl/files.f gives the RTL")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "gaps"))
    parser.add_argument("--period-ps", type=int, required=True, help="clock period of the constraints in use")
    parser.add_argument("--outcomes", default=OUTCOMES, help="table of each stream's expected outcome")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    streams = 0
    missed = 0
    try:
        if args.period_ps <= 0:
            raise CannotRun("a period of %d ps" % args.period_ps)
        scenarios, recovery_reference = build_scenarios()
        outcomes = read_outcomes(args.outcomes, scenarios)
        unknown = sorted(set(args.names) - set(outcomes))
        if unknown:
            raise CannotRun("no stream is named %s" % " ".join(unknown))
        print("RTL of %s at %d ps, outcomes of %s" % (os.path.abspath(args.source), args.period_ps, args.outcomes))
        rtl_list = os.path.join(work, "files.f")
        with open(rtl_list, "w") as handle:
            handle.write("\n".join(rtl_files(os.path.abspath(args.source))) + "\n")
        sram = write_sram_model(work)
        for scenario in scenarios:
            if args.names and scenario.name not in args.names:
                continue
            notes, observed = judge(scenario, run(scenario, rtl_list, sram, work, args.period_ps),
                                    recovery_reference, args.period_ps)
            print("%s: %s" % (scenario.name, scenario.text))
            for note in notes:
                print("    %s" % note)
            found = misses(outcomes[scenario.name], observed)
            for miss in found:
                print("MISS %s: %s" % (scenario.name, miss))
            streams += 1
            missed += 1 if found else 0
            sys.stdout.flush()
    except CannotRun as error:
        print("CANNOT RUN %s" % error)
        return 2
    print("%d streams, %d not as %s expects" % (streams, missed, os.path.basename(args.outcomes)))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
