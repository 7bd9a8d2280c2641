import os
import shlex
import subprocess
import time


class BenchError(Exception):
    pass


def require(*paths):
    for path in paths:
        if not os.path.isfile(path):
            raise BenchError(f"missing file {path}")


def run(simulator, sources, plusargs, log, tag, timeout):
    """Run one bench and return its lines that start with the tag.

    A run passes only when the simulator exits with 0, the bench prints
    "TAG PASS" as its verdict and no line of the bench says FAIL or ERROR.
    """
    require(*sources)
    command = shlex.split(simulator) + list(sources) + list(plusargs)
    if not command:
        raise BenchError("no simulator command given")
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise BenchError(f"{tag}: no verdict within {timeout} s, log {log}")
    except OSError as error:
        raise BenchError(f"{tag}: cannot start the simulator: {error}")
    text = result.stdout + result.stderr
    with open(log, "w") as stream:
        stream.write(" ".join(shlex.quote(word) for word in command) + "\n\n" + text)

    lines = [line.strip() for line in text.splitlines() if line.strip().startswith(tag + " ")]
    verdicts = [line for line in lines if line.startswith(f"{tag} PASS") or line.startswith(f"{tag} FAIL")]
    faults = [line for line in lines if " FAIL" in line or " ERROR" in line]
    seconds = time.time() - start
    if result.returncode != 0 or len(verdicts) != 1 or faults or not verdicts[0].startswith(f"{tag} PASS"):
        detail = faults[:8] or verdicts or [f"no {tag} verdict"]
        raise BenchError(f"{tag}: exit {result.returncode} after {seconds:.0f} s, log {log}\n  " + "\n  ".join(detail))
    return lines, seconds
