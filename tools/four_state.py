import os
import re
import subprocess

ASSERTION = re.compile(r"^ERROR: (\S+): \[ProcAssertFail\]")
TIME = re.compile(r"^\s+Time: (\d+)\s+Scope: (\S+)")


def run(root, rtl_list, cases, build, plusargs, period_ps, timeout, test="packets"):
    # One four-state run of a bench test through tools/poppy_bench.sh.
    # Returns the exit status (None on a time-out) and the run's log text.
    env = dict(os.environ, RTL_LIST=rtl_list, CASES=cases, BENCH_BUILD=build, BENCH_ARGS=plusargs,
               BENCH_PERIOD_NS="%.3f" % (period_ps / 1000))
    log = os.path.join(build, "poppy", "test=%s.log" % test)
    if os.path.exists(log):
        os.remove(log)
    try:
        status = subprocess.run([os.path.join(root, "tools", "poppy_bench.sh"), test], cwd=root, env=env,
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    text = ""
    if os.path.exists(log):
        with open(log) as handle:
            text = handle.read()
    return status, text


def assertions(text):
    # (file:line, scope, time in ps) of each failed assertion, in order
    found = []
    lines = text.splitlines()
    for index, line in enumerate(lines):
        match = ASSERTION.match(line)
        if not match:
            continue
        timing = TIME.match(lines[index + 1]) if index + 1 < len(lines) else None
        if timing is None:
            raise ValueError("assertion message without its time line: %s" % line)
        found.append((match.group(1), timing.group(2), int(timing.group(1))))
    return found
