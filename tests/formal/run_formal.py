"""Run the formal jobs of jobs.txt on rssi_csr and compare each verdict with the expected one.

Mutants are made at run time from the RTL by text substitution. A substitution that does not
apply exactly once, a missing tool, a time-out, or a verdict that cannot be read fails the job.
The exit status is 0 only if every job ends with its expected verdict.
"""
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

ACCEPT = "assign accept = csr_req & ~request & ~csr_ack & ~ack_seen & core_alive;"
FLAG = """    if (accept) begin
      request <= 1'b1;
    end else if (!csr_req) begin
      request <= 1'b0;
    end"""
CORE_CLEAR = "    end else if (!request_seen) begin\n      core_ack <= 1'b0;"
ACK_SET = "    end else if (request && ack_seen && csr_req) begin\n      csr_ack <= 1'b1;"
ACK_CLEAR = "    end else if (!ack_seen) begin\n      csr_ack <= 1'b0;"

# each mutant: (text of rtl/rssi_csr.sv, replacement)
MUTANTS = {
    "flag_clear_first": (FLAG, """    if (!csr_req) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end"""),
    "accept_no_csr_ack": (ACCEPT, "assign accept = csr_req & ~request & ~ack_seen & core_alive;"),
    "core_clear_while_alive": (CORE_CLEAR, CORE_CLEAR.replace("(!request_seen)", "(!request_seen && csr_alive)")),
    "core_clear_always": (CORE_CLEAR, CORE_CLEAR.replace("(!request_seen)", "(1'b1)")),
    "ack_set_no_csr_req": (ACK_SET, ACK_SET.replace("request && ack_seen && csr_req", "request && ack_seen")),
    "ack_clear_always": (ACK_CLEAR, ACK_CLEAR.replace("(!ack_seen)", "(1'b1)")),
}

# Harness jobs that model a mutant inside the harness: the mutant, and the signals whose
# drivers are copied from the mutated RTL into shadow.svh under the harness's names.
SHADOWS = {
    "ACCEPT_NO_CSR_ACK": ("accept_no_csr_ack", {"accept": "accept_m"}),
    "CORE_CLEAR_WHILE_ALIVE": ("core_clear_while_alive", {"core_ack": "core_ack_m", "execute": "execute_m"}),
}

# The harness's argument for a shadow job holds only while these signals are read where the
# harness says; every line of rtl/rssi_csr.sv that names one, comments removed, is listed.
USES = {
    "accept": ["logic accept;", ACCEPT, "if (accept) begin", "if (accept) begin"],
    "core_ack": ["logic core_ack;", ".d (core_ack),",
                 "assign execute = request_seen & csr_alive & ~core_ack & ~sweep_busy;",
                 "core_ack <= 1'b0;", "core_ack <= 1'b1;", "core_ack <= 1'b0;"],
    "execute": ["logic execute;", "assign execute = request_seen & csr_alive & ~core_ack & ~sweep_busy;",
                "assign write_now = execute & hold_write;", "end else if (execute) begin",
                "end else if (execute) begin"],
}

EXPOSED = "execute core_ack csr_alive request_seen accept request ack_seen core_alive"
LIBRARY = ["rssi_sync.sv", "rssi_csr_counter.sv", "rssi_reset_sync.sv"]
TOOLS = {"equiv": ["yosys"], "prove": ["yosys", "sby", "yosys-abc"], "cover": ["yosys", "sby", "yices-smt2"]}
COVER_DEPTH = 80

running = {}


class JobError(Exception):
    pass


def normalize(line):
    return " ".join(line.split("//", 1)[0].split())


def mutate(text, name):
    old, new = MUTANTS[name]
    if text.count(old) != 1:
        raise JobError(f"mutant {name}: its text occurs {text.count(old)} times in rssi_csr.sv, expected once")
    return text.replace(old, new)


def shadow(text, define):
    """The drivers of the mutated signals, from the mutant's RTL, under the harness's names."""
    mutant, names = SHADOWS[define]
    code = mutate(text, mutant)
    statements = []
    for signal_name in names:
        found = re.findall(rf"^ *assign +{signal_name}\b[^;]*;", code, re.M)
        found += [block for block in re.findall(r"^  always_ff @\([^)]*\) begin\n.*?^  end$", code, re.M | re.S)
                  if re.search(rf"^ *{signal_name} *<=", block, re.M)]
        if len(found) != 1:
            raise JobError(f"shadow of {mutant}: {len(found)} drivers of {signal_name} in rssi_csr.sv, expected one")
        statements += found
    body = "\n\n".join(statements)
    for old, new in names.items():
        body = re.sub(rf"\b{old}\b", new, body)
    return f"// drivers of {', '.join(names)} in mutant {mutant}, renamed\n{body}\n"


def check_uses(text, define):
    for signal_name in SHADOWS[define][1]:
        lines = [normalize(line) for line in text.splitlines() if re.search(rf"\b{signal_name}\b", normalize(line))]
        if sorted(lines) != sorted(normalize(line) for line in USES[signal_name]):
            raise JobError(f"the lines of rssi_csr.sv that name {signal_name} changed; the argument of {define} "
                           f"in csr_harness.sv must be reviewed and USES in run_formal.py updated")


def parse_jobs(path):
    jobs = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or fields[1] not in TOOLS or not re.fullmatch(r"PASS|FAIL(:\w+)?", fields[4]):
            raise SystemExit(f"formal: {path}:{number}: cannot read the job line")
        name, kind, design, defines, expected = fields
        if design != "rtl" and design not in MUTANTS:
            raise SystemExit(f"formal: {path}:{number}: no mutant {design}")
        if name in {job["name"] for job in jobs}:
            raise SystemExit(f"formal: {path}:{number}: job {name} named twice")
        if kind != "equiv" and expected == "FAIL":
            raise SystemExit(f"formal: {path}:{number}: a FAIL of a harness job names its assertion")
        jobs.append({"name": name, "kind": kind, "design": design, "expected": expected,
                     "defines": [] if defines == "-" else defines.split(",")})
    return jobs


def prepare(job, rtl, out):
    """Write the job's sources and script; return the command line."""
    name = job["name"]
    source = (rtl / "rssi_csr.sv").read_text()
    csr = rtl / "rssi_csr.sv"
    if job["design"] != "rtl":
        csr = out / "mutants" / f"{job['design']}.sv"
        csr.write_text(mutate(source, job["design"]))
    if job["kind"] == "equiv":
        script = out / f"{name}.ys"
        script.write_text("\n".join([
            f"read_verilog -sv {rtl / 'rssi_sync.sv'} {rtl / 'rssi_csr_counter.sv'}",
            f"read_verilog -sv {rtl / 'rssi_csr.sv'}", "rename rssi_csr gold",
            f"read_verilog -sv {csr}", "rename rssi_csr gate",
            "proc", "flatten", "opt_clean", "async2sync",
            "equiv_make gold gate equiv", "hierarchy -top equiv",
            "equiv_simple -seq 4", "equiv_induct", "equiv_status -assert", ""]))
        return ["yosys", str(script)]
    files = {f: rtl / f for f in LIBRARY}
    files["rssi_csr.sv"] = csr
    files["csr_harness.sv"] = HERE / "csr_harness.sv"
    for define in job["defines"]:
        if define in SHADOWS:
            check_uses(source, define)
            path = out / f"{name}.shadow.svh"
            path.write_text(shadow(source, define))
            files["shadow.svh"] = path
    if job["kind"] == "cover":
        options, engine = f"mode cover\ndepth {COVER_DEPTH}", "smtbmc yices"
    else:
        options, engine = "mode prove", "abc pdr"
    exposed = " ".join(f"rssi_csr/w:{w}" for w in EXPOSED.split())
    script = out / f"{name}.sby"
    script.write_text(f"""[options]
{options}
multiclock on

[engines]
{engine}

[script]
read -formal rssi_sync.sv rssi_csr_counter.sv rssi_csr.sv
hierarchy -top rssi_csr
proc
expose {exposed}
read -define {' '.join(job['defines'])}
read -formal rssi_reset_sync.sv csr_harness.sv
prep -top csr_harness

[files]
""" + "".join(f"{dest} {path}\n" for dest, path in files.items()))
    return ["sby", "-f", "-d", str(out / name), str(script)]


def verdict(job, log, status):
    """(verdict, detail) from the tool's log; JobError if the log holds no clear verdict."""
    if job["kind"] == "equiv":
        if status == 0 and "Equivalence successfully proven!" in log:
            return "PASS", "proven equivalent"
        found = re.search(r"ERROR: Found (\d+) unproven \$equiv cells", log)
        if status != 0 and found:
            return "FAIL", f"{found.group(1)} unproven equivalence cells"
        raise JobError(f"no verdict from yosys (exit {status})")
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    if not done or (done[-1], status) not in ((("PASS", "0"), 0), (("FAIL", "2"), 2)):
        raise JobError(f"no verdict from sby (exit {status}{', ' + done[-1][0] if done else ''})")
    result = done[-1][0]
    if job["kind"] == "cover":
        reached = re.findall(r"reached cover statement csr_harness\.(\w+)", log)
        unreached = re.findall(r"unreached cover statement csr_harness\.(\w+)", log)
        if result == "PASS" and (not reached or unreached):
            raise JobError("sby passed without naming the covers reached")
        return result, f"reached {', '.join(reached) or 'none'}" + (f"; not reached {', '.join(unreached)}" if unreached else "")
    if result == "PASS":
        return "PASS", "proven"
    failed = re.findall(r"failed assertion csr_harness\.(\S+) at \S+ step (\d+)", log)
    if not failed:
        raise JobError("sby failed without naming the assertion")
    return "FAIL:" + failed[0][0], f"{failed[0][0]} fails at step {failed[0][1]}"


def setup(job, rtl, out):
    """The job's command line, or the JobError that keeps it from running."""
    try:
        missing = [tool for tool in TOOLS[job["kind"]] if shutil.which(tool) is None]
        if missing:
            raise JobError(f"tool missing: {', '.join(missing)}")
        return prepare(job, rtl, out)
    except OSError as error:
        return JobError(str(error))
    except JobError as error:
        return error


def run(job, command, out, timeout):
    start = time.monotonic()
    try:
        if isinstance(command, JobError):
            raise command
        log_path = out / f"{job['name']}.log"
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, cwd=out, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            running[job["name"]] = process
            try:
                status = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise JobError(f"time-out after {timeout} s")
            finally:
                running.pop(job["name"], None)
        got, detail = verdict(job, log_path.read_text(errors="replace"), status)
    except JobError as error:
        got, detail = "ERROR", str(error)
    return got, detail, time.monotonic() - start


def stop(signum, frame):
    for process in list(running.values()):
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
    sys.exit(f"formal: stopped by signal {signum}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=Path, help="build folder of the run")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of rssi_csr.sv and its submodules")
    parser.add_argument("--jobs-file", type=Path, default=HERE / "jobs.txt")
    parser.add_argument("--only", nargs="*", help="run only these jobs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds per job")
    args = parser.parse_args()
    signal.signal(signal.SIGTERM, stop)

    jobs = parse_jobs(args.jobs_file)
    if args.only:
        unknown = set(args.only) - {job["name"] for job in jobs}
        if unknown:
            raise SystemExit(f"formal: no job {', '.join(sorted(unknown))}")
        jobs = [job for job in jobs if job["name"] in args.only]
    if not jobs:
        raise SystemExit("formal: no jobs")
    out = args.out.resolve()
    rtl = args.rtl.resolve()
    if out.exists():
        shutil.rmtree(out)
    (out / "mutants").mkdir(parents=True)

    # sources and scripts first, so that jobs on the same mutant share one copy
    commands = [setup(job, rtl, out) for job in jobs]
    with ThreadPoolExecutor(max_workers=max(1, min(args.threads, 4))) as pool:
        results = list(pool.map(lambda pair: run(pair[0], pair[1], out, args.timeout), zip(jobs, commands)))

    lines = []
    for job, (got, detail, seconds) in zip(jobs, results):
        ok = got == job["expected"]
        lines.append(f"formal: {'ok ' if ok else 'BAD'} {job['name']:32} expected {job['expected']:22} "
                     f"got {got:22} {seconds:6.1f} s  {detail}")
    bad = sum(line.startswith("formal: BAD") for line in lines)
    lines.append(f"formal: {len(jobs) - bad} of {len(jobs)} jobs ended as expected; logs in {out}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
