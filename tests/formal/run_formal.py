"""Run the formal jobs of jobs.txt and compare each verdict with the expected one.

Mutants are made at run time from the RTL by text substitution. A substitution that does not
apply exactly once, a missing tool or kit file, a time-out, or a verdict that cannot be read
fails the job. The exit status is 0 only if every job ends with its expected verdict.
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
                ".enable (execute | ~rst_core_n),"],
}

EXPOSED = "execute core_ack csr_alive request_seen accept request ack_seen core_alive"

# the reader's next read_active: its value after an issue, and the branch that holds it otherwise
READ_DONE = "            read_active <= ~read_pass;\n"
READER = "    end else begin\n      if (emit_last & held_pass & (held_group == 4'd15)) begin\n"

# Mutants of the lane and the top: edits of files of rtl/, each (file, text, replacement); every
# text must occur exactly once in its file.
EDITS = {
    "history_read_always": [("rssi_sram_sp512x64.sv", ".A_REN       (req & ~write),", ".A_REN       (req & 1'b1),")],
    "read_active_held": [("rssi_lane_transform.sv", READ_DONE, ""),
                         ("rssi_lane_transform.sv", READER, READER.replace("begin\n", "begin\n      read_active <= 1'b1;\n", 1))],
    "read_active_dropped": [("rssi_lane_transform.sv", READ_DONE, ""),
                            ("rssi_lane_transform.sv", READER, READER.replace("begin\n", "begin\n      read_active <= 1'b0;\n", 1))],
    "done_index_early": [
        ("rssi_gate_decide.sv", "      done_index   <= 6'd0;\n", ""),
        ("rssi_gate_decide.sv", "      done_index   <= issue_cell;\n", ""),
        ("rssi_gate_decide.sv", "  // the readout marks clear_busy", """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_index <= 6'd0;
    end else if (!issue_load) begin
      done_index <= issue_cell;
    end
  end

  // the readout marks clear_busy"""),
    ],
}

FILTERS = ["rssi_lane_filter", "rssi_lane_filter_mutant"]

# Harness setups beyond rssi_csr's. Each reads its models and kit files, its RTL files with their
# concurrent assertions made immediate (immediate()), and with a mutant the mutant's copies of the
# listed files, whose modules take the suffix _mutant. Its yosys commands run before the harness,
# the module of the setup's name or of its harness entry, is read, and its after commands run on
# the whole design. A setup with a harness entry runs another setup's harness on another mutant.
# uses lists, per file and signal, every line that names the signal, which the harness's argument
# relies on.
SETUPS = {
    "lane_history": {
        "models": ["clock_gate_cell.v"],
        "rtl": ["rssi_clock_gate.sv", "rssi_lane_saturate.sv", "rssi_lane_input.sv", "rssi_lane_filter.sv",
                "rssi_lane.sv"],
        "mutant": ("history_read_always", ["rssi_sram_sp512x64.sv", "rssi_lane_filter.sv"]),
        "commands": [
            "hierarchy",
            "delete rssi_lane/u_filter rssi_lane/u_transform rssi_lane/u_output",
            "proc",
            "expose " + " ".join(f"rssi_lane/w:{wire}" for wire in
                                 "active phase_active step_pair step_frame head_first head_second".split()),
            "expose " + " ".join(f"{module}/w:{wire}" for module in FILTERS for wire in
                                 "history_req history_write history_addr samples operand partial_clk".split()),
            "expose -input " + " ".join(f"{module}/w:history_rdata" for module in FILTERS),
            "delete " + " ".join(f"{module}/u_history" for module in FILTERS),
        ],
        "uses": {"rssi_lane_filter.sv": {
            "history_rdata": ["logic [63:0] history_rdata;", ".rdata (history_rdata)", "history_word <= history_rdata;"],
            "history_word": ["logic [63:0] history_word;", "history_word <= history_rdata;",
                             "assign operand = phase_active[2] ? samples : history_word;"],
            "operand": ["logic [63:0] operand;", "assign operand = phase_active[2] ? samples : history_word;",
                        "assign value = operand[16 * (j ^ 1) +: 16];"],
            "value": ["logic signed [15:0] value;", "assign value = operand[16 * (j ^ 1) +: 16];",
                      "partial_high[j] <= value * $signed(coefficient[15:8]);",
                      "partial_low[j] <= value * $signed({1'b0, coefficient[7:0]});", ".value (sum[j][34:15]),"],
            "partial_clk": ["logic partial_clk;", ".gated_clk (partial_clk)", "always_ff @(posedge partial_clk) begin"],
        }},
    },
    "lane_memory": {
        "models": ["history_memory.v"],
        "kit": ["RM_IHPSG13_1P_core_behavioral_bm_bist.v"],
        "rtl": ["rssi_sram_sp512x64.sv"],
        "mutant": ("history_read_always", ["rssi_sram_sp512x64.sv"]),
        "commands": [],
        "after": ["memory_map", "opt_clean", "setundef -zero -init"],
    },
}

TRANSFORMS = ["rssi_lane_transform", "rssi_lane_transform_mutant"]

SETUPS["lane_transform"] = {
    "models": ["clock_gate_cell.v"],
    "rtl": ["rssi_clock_gate.sv", "rssi_lane_saturate.sv", "rssi_lane_rotate.sv", "rssi_lane_twiddle.sv",
            "rssi_lane_radix8.sv", "rssi_lane_transform.sv"],
    "mutant": ("read_active_held", ["rssi_lane_transform.sv"]),
    "commands": [
        "hierarchy",
        "chformal -remove " + " ".join(TRANSFORMS),
        "proc",
        "expose " + " ".join(f"{module}/w:{wire}" for module in TRANSFORMS for wire in
                             "issue read_active read_word read_group read_pass busy half held_full held_pass held_group "
                             "emit_count credit emit land read_req read_addr write_req write_addr pass_one_writes "
                             "fill_load multiply_valid multiply_power".split()),
        "expose -input " + " ".join(f"{module}/w:read_data" for module in TRANSFORMS),
        "delete " + " ".join(f"{module}/u_buffer" for module in TRANSFORMS),
    ],
    "uses": {
        "rssi_lane_transform.sv": {
            "read_data": ["logic [31:0] read_data;", "read_word_q <= read_data;", ".rd_data (read_data),"],
            "read_word_q": ["logic [31:0] read_word_q;", "read_word_q <= read_data;", ".word (read_word_q),",
                            "assign back_real = 17'(signed'(read_word_q[31:16]));",
                            "assign back_imag = 17'(signed'(read_word_q[15:0]));"],
            "back_real": ["logic signed [16:0] back_real;", "assign back_real = 17'(signed'(read_word_q[31:16]));",
                          "assign mean_real = (back_real + branch_real) >>> 1;", "factor_real <= back_real - branch_real;"],
            "back_imag": ["logic signed [16:0] back_imag;", "assign back_imag = 17'(signed'(read_word_q[15:0]));",
                          "assign mean_imag = (back_imag + branch_imag) >>> 1;", "factor_imag <= back_imag - branch_imag;"],
        },
        "rssi_lane_radix8.sv": {
            "even_real": ["logic signed [18:0] even_real [4];", "base_real = even_real[k];",
                          "even_real[k] <= sum_real[k];", "held_even_real[k] <= even_real[k];"],
            "even_imag": ["logic signed [18:0] even_imag [4];", "base_imag = even_imag[k];",
                          "even_imag[k] <= sum_imag[k];", "held_even_imag[k] <= even_imag[k];"],
            "odd_real": ["logic signed [18:0] odd_real [4];", "base_real = odd_real[k];", "odd_real[k] <= sum_real[k];"],
            "odd_imag": ["logic signed [18:0] odd_imag [4];", "base_imag = odd_imag[k];", "odd_imag[k] <= sum_imag[k];"],
        },
    },
}

# the same harness on a mutant of the same net that changes the ports
SETUPS["lane_transform_dropped"] = dict(SETUPS["lane_transform"], harness="lane_transform",
                                        mutant=("read_active_dropped", ["rssi_lane_transform.sv"]))

SETUPS["top_done"] = {
    "models": ["clock_gate_cell.v"],
    "rtl": ["rssi_clock_gate.sv", "rssi_gate_decide.sv", "rssi_readout_lg.sv", "rssi_readout_fifo.sv", "rssi_readout.sv"],
    "slang": ["rssi_gate_decide", "rssi_readout"],
    "shadows": ("done_index_early", "rssi_gate_decide.sv", {"done_index": "done_index_mutant"}),
    "commands": [
        "proc",
        "expose " + " ".join(f"rssi_gate_decide/w:{wire}" for wire in
                             "issue_cell issue_load done_held done_hold owed owed_next clear_busy_q".split()),
        "chformal -assert2assume rssi_gate_decide/c:walk_apart_from_issue rssi_gate_decide/c:queue_head_owed",
        "chformal -remove rssi_gate_decide/c:queue_room rssi_readout rssi_readout_fifo",
    ],
    "engine": "smtbmc yices",
    "depth": 12,
    "uses": {
        "rssi_gate_decide.sv": {
            "done_index": ["output logic [5:0] done_index,", "done_index <= 6'd0;", "done_index <= issue_cell;",
                           "done_hold[done_index] = done_held;"],
            "done_hold": ["logic [63:0] done_hold;", "done_hold = 64'd0;", "done_hold[done_index] = done_held;",
                          "assign waiting = owed[in_index] | owed_next[in_index] | done_hold[in_index] | clear_busy_q[in_index];",
                          "assign hold_next = owed | owed_next | done_hold;"],
        },
        "rssi_readout.sv": {
            "done_index": ["input logic [5:0] done_index,", "bank_q <= {done_index[5:4], 1'b0};", "cell_q <= done_index;",
                           "clear_busy_q[done_index] <= 1'b1;"],
        },
        "rssi_gate.sv": {
            "done_index": ["output logic [5:0] done_index,", ".done_index (done_index),"],
            "cell_hold": ["output logic [63:0] cell_hold,", ".cell_hold (cell_hold),"],
        },
        "rssi_mapper.sv": {
            "done_index": ["logic [5:0] done_index;", ".done_index (done_index),", ".done_index (done_index),"],
            "cell_hold": ["logic [63:0] cell_hold;", ".cell_hold (cell_hold),", ".cell_hold (cell_hold),"],
        },
        "rssi_ctx.sv": {
            "cell_hold": ["input logic [63:0] cell_hold,",
                          "assign apply = held & ~store_busy & ~sweep_busy & ~cell_hold[held_index] & ~clear_busy_q[held_index];"],
            "clear_busy_q": ["logic [63:0] clear_busy_q;", "clear_busy_q <= 64'd0;", "clear_busy_q <= clear_busy;",
                             "assign apply = held & ~store_busy & ~sweep_busy & ~cell_hold[held_index] & ~clear_busy_q[held_index];"],
        },
    },
}

SETUPS["top_issue"] = {
    "models": ["clock_gate_cell.v"],
    "rtl": ["rssi_clock_gate.sv", "rssi_gate_time.sv", "rssi_gate_phase.sv", "rssi_gate_decide.sv", "rssi_gate.sv"],
    "slang": ["rssi_gate"],
    "commands": [
        "proc",
        "expose " + " ".join(f"rssi_gate/w:{wire}" for wire in
                             "issue_start read_issue memory_issue data_issue".split()),
        "chformal -remove rssi_gate",
    ],
    "engine": "smtbmc yices",
    "depth": 4,
}

PROPERTY = re.compile(r"^( *)(?:(\w+): *)?assert property \(@\(posedge (\w+)\) disable iff \(!(\w+)\)\s*(.*?)\);$",
                      re.M | re.S)
LIBRARY = ["rssi_sync.sv", "rssi_csr_counter.sv", "rssi_reset_sync.sv", "rssi_clock_gate.sv"]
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


def drivers(code, names, mutant):
    """The drivers of the named signals in the mutant's code, under the names given."""
    statements = []
    for signal_name in names:
        found = re.findall(rf"^ *assign +{signal_name}\b[^;]*;", code, re.M)
        found += [block for block in re.findall(r"^  always_ff @\([^)]*\) begin\n.*?^  end$", code, re.M | re.S)
                  if re.search(rf"^ *{signal_name} *<=", block, re.M)]
        if len(found) != 1:
            raise JobError(f"shadow of {mutant}: {len(found)} drivers of {signal_name}, expected one")
        statements += found
    body = "\n\n".join(statements)
    for old, new in names.items():
        body = re.sub(rf"\b{old}\b", new, body)
    return f"// drivers of {', '.join(names)} in mutant {mutant}, renamed\n{body}\n"


def shadow(text, define):
    """The drivers of the mutated signals, from the mutant's RTL, under the harness's names."""
    mutant, names = SHADOWS[define]
    return drivers(mutate(text, mutant), names, mutant)


def check_lines(text, file, signal_name, expected):
    lines = [normalize(line) for line in text.splitlines() if re.search(rf"\b{signal_name}\b", normalize(line))]
    if sorted(lines) != sorted(normalize(line) for line in expected):
        raise JobError(f"the lines of {file} that name {signal_name} changed; the harness's argument must be "
                       f"reviewed and the lines listed in run_formal.py updated")


def check_uses(text, define):
    for signal_name in SHADOWS[define][1]:
        try:
            check_lines(text, "rssi_csr.sv", signal_name, USES[signal_name])
        except JobError:
            raise JobError(f"the lines of rssi_csr.sv that name {signal_name} changed; the argument of {define} "
                           f"in csr_harness.sv must be reviewed and USES in run_formal.py updated")


def edited(rtl, mutant):
    """The mutant's edited files of rtl/, as texts."""
    texts = {}
    for file, old, new in EDITS[mutant]:
        text = texts[file] if file in texts else (rtl / file).read_text()
        if text.count(old) != 1:
            raise JobError(f"mutant {mutant}: its text occurs {text.count(old)} times in {file}, expected once")
        texts[file] = text.replace(old, new)
    return texts


def immediate(text, file):
    """The text with each concurrent assertion as an immediate one at the clock edge, under its label."""
    def convert(match):
        indent, label, clock, reset, body = match.groups()
        parts = " ".join(body.split()).split("|->")
        if len(parts) > 2:
            raise JobError(f"an assertion of {file} has more than one implication")
        condition = parts[0] if len(parts) == 1 else f"!({parts[0].strip()}) || ({parts[1].strip()})"
        condition = re.sub(r"\$onehot0\((\w+)\)", r"((\1 & (\1 - 1'b1)) == '0)", condition)
        return (f"{indent}always @(posedge {clock}) begin\n{indent}  if ({reset}) begin\n"
                f"{indent}    {label + ': ' if label else ''}assert ({condition});\n{indent}  end\n{indent}end")
    text = PROPERTY.sub(convert, text)
    if "assert property" in text:
        raise JobError(f"an assertion of {file} has a form that run_formal.py cannot make immediate")
    return text


def mutant_copies(rtl, out, mutant, listed):
    """Copies of the listed files of rtl/ with the mutant's edits and its modules renamed."""
    texts = edited(rtl, mutant)
    if set(texts) - set(listed):
        raise JobError(f"mutant {mutant} edits files that the setup does not copy")
    texts = {file: texts.get(file) or (rtl / file).read_text() for file in listed}
    modules = [name for text in texts.values() for name in re.findall(r"^module +(\w+)", text, re.M)]
    paths = {}
    for file, text in texts.items():
        for module in modules:
            text = re.sub(rf"\b{module}\b", f"{module}_mutant", text)
        path = out / "mutants" / mutant / file
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(immediate(text, file))
        paths[f"mutant_{file}"] = path
    return paths


def parse_jobs(path):
    jobs = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or fields[1] not in TOOLS or not re.fullmatch(r"PASS|FAIL(:\w+(\|\w+)*)?", fields[4]):
            raise SystemExit(f"formal: {path}:{number}: cannot read the job line")
        name, kind, design, defines, expected = fields
        if design != "rtl" and design not in MUTANTS and design not in SETUPS:
            raise SystemExit(f"formal: {path}:{number}: no mutant or setup {design}")
        if kind == "equiv" and design in SETUPS:
            raise SystemExit(f"formal: {path}:{number}: a job of kind {kind} cannot run on {design}")
        if name in {job["name"] for job in jobs}:
            raise SystemExit(f"formal: {path}:{number}: job {name} named twice")
        if kind != "equiv" and expected == "FAIL":
            raise SystemExit(f"formal: {path}:{number}: a FAIL of a harness job names its assertion")
        jobs.append({"name": name, "kind": kind, "design": design, "expected": expected,
                     "top": SETUPS[design].get("harness", design) if design in SETUPS else "csr_harness",
                     "defines": [] if defines == "-" else defines.split(",")})
    return jobs


def sby_script(options, engine, lines, files):
    return (f"[options]\n{options}\nmulticlock on\n\n[engines]\n{engine}\n\n[script]\n" + "\n".join(lines)
            + "\n\n[files]\n" + "".join(f"{dest} {path}\n" for dest, path in files.items()))


def prepare_setup(job, rtl, out, sram):
    """Write the sources and script of a job on one of SETUPS; return the command line."""
    name, top = job["name"], job["top"]
    setup = SETUPS[job["design"]]
    for file, signals in setup.get("uses", {}).items():
        text = (rtl / file).read_text()
        for signal_name, lines in signals.items():
            check_lines(text, file, signal_name, lines)
    files = {model: HERE / model for model in setup.get("models", [])}
    for kit_file in setup.get("kit", []):
        if sram is None or not (sram / "verilog" / kit_file).is_file():
            raise JobError(f"kit file missing: {kit_file} (give the kit's SRAM folder with --sram-dir)")
        files[kit_file] = sram / "verilog" / kit_file
    sources = list(files)
    for file in setup["rtl"]:
        path = out / "rtl" / file
        if not path.exists():
            path.parent.mkdir(exist_ok=True)
            path.write_text(immediate((rtl / file).read_text(), file))
        files[file] = path
    if "mutant" in setup:
        files.update(mutant_copies(rtl, out, *setup["mutant"]))
    if "shadows" in setup:
        mutant, file, names = setup["shadows"]
        path = out / f"{name}.shadow.svh"
        path.write_text(drivers(edited(rtl, mutant)[file], names, mutant))
        files["shadow.svh"] = path
    files[f"{top}.sv"] = HERE / f"{top}.sv"
    design = [file for file in files if file not in sources and file not in ("shadow.svh", f"{top}.sv")]
    if "slang" in setup:
        # yosys's own reader cannot read these files; slang flattens each top
        tops = " ".join(f"--top {module}" for module in setup["slang"])
        lines = [f"read_slang --ignore-timing {tops} {' '.join(sources + design)}"]
    else:
        lines = [f"read -formal {source}" for source in sources] + [f"read -formal {' '.join(design)}"]
    lines += setup["commands"]
    if job["defines"]:
        lines.append(f"read -define {' '.join(job['defines'])}")
    lines += [f"read -formal {top}.sv", f"prep -top {top}"] + setup.get("after", [])
    if job["kind"] == "cover":
        options, engine = f"mode cover\ndepth {setup.get('cover_depth', COVER_DEPTH)}", "smtbmc yices"
    else:
        options, engine = "mode prove" + (f"\ndepth {setup['depth']}" if "depth" in setup else ""), setup.get("engine", "abc pdr")
    script = out / f"{name}.sby"
    script.write_text(sby_script(options, engine, lines, files))
    return ["sby", "-f", "-d", str(out / name), str(script)]


def prepare(job, rtl, out, sram):
    """Write the job's sources and script; return the command line."""
    if job["design"] in SETUPS:
        return prepare_setup(job, rtl, out, sram)
    name = job["name"]
    source = (rtl / "rssi_csr.sv").read_text()
    csr = rtl / "rssi_csr.sv"
    if job["design"] != "rtl":
        csr = out / "mutants" / f"{job['design']}.sv"
        csr.write_text(mutate(source, job["design"]))
    if job["kind"] == "equiv":
        script = out / f"{name}.ys"
        script.write_text("\n".join([
            f"read_verilog {HERE / 'clock_gate_cell.v'}",
            f"read_verilog -sv {rtl / 'rssi_clock_gate.sv'} {rtl / 'rssi_sync.sv'} {rtl / 'rssi_reset_sync.sv'} "
            f"{rtl / 'rssi_csr_counter.sv'}",
            f"read_verilog -sv {rtl / 'rssi_csr.sv'}", "rename rssi_csr gold",
            f"read_verilog -sv {csr}", "rename rssi_csr gate",
            "proc", "flatten", "opt_clean", "async2sync",
            "equiv_make gold gate equiv", "hierarchy -top equiv",
            "equiv_simple -seq 4", "equiv_induct", "equiv_status -assert", ""]))
        return ["yosys", str(script)]
    files = {f: rtl / f for f in LIBRARY}
    files["clock_gate_cell.v"] = HERE / "clock_gate_cell.v"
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
read -formal clock_gate_cell.v
read -formal rssi_clock_gate.sv rssi_sync.sv rssi_reset_sync.sv rssi_csr_counter.sv rssi_csr.sv
hierarchy -top rssi_csr
proc
expose {exposed}
read -define {' '.join(job['defines'])}
read -formal csr_harness.sv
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
        reached = re.findall(rf"reached cover statement {job['top']}\.(\w+)", log)
        unreached = re.findall(rf"unreached cover statement {job['top']}\.(\w+)", log)
        if result == "PASS" and (not reached or unreached):
            raise JobError("sby passed without naming the covers reached")
        return result, f"reached {', '.join(reached) or 'none'}" + (f"; not reached {', '.join(unreached)}" if unreached else "")
    if result == "PASS":
        return "PASS", "proven"
    failed = [(label.lstrip("\\").split(".")[-1], step)
              for label, step in re.findall(rf"failed assertion {job['top']}\.(\S+) at \S+ step (\d+)", log)]
    if not failed:
        raise JobError("sby failed without naming the assertion")
    label, step = next((pair for pair in failed if "FAIL:" + pair[0] in expected_verdicts(job)), failed[0])
    others = sorted({pair[0] for pair in failed} - {label})
    return "FAIL:" + label, f"{label} fails at step {step}" + (f"; also {', '.join(others)}" if others else "")


def expected_verdicts(job):
    """FAIL:A|B accepts the failure of either assertion."""
    if job["expected"].startswith("FAIL:"):
        return {"FAIL:" + label for label in job["expected"][5:].split("|")}
    return {job["expected"]}


def setup(job, rtl, out, sram):
    """The job's command line, or the JobError that keeps it from running."""
    try:
        tools = TOOLS[job["kind"]]
        if "smtbmc" in SETUPS.get(job["design"], {}).get("engine", ""):
            tools = ["yosys", "sby", "yices-smt2"]
        missing = [tool for tool in tools if shutil.which(tool) is None]
        if missing:
            raise JobError(f"tool missing: {', '.join(missing)}")
        return prepare(job, rtl, out, sram)
    except OSError as error:
        return JobError(str(error))
    except JobError as error:
        return error


def kill_session(session):
    """Kill every process of the session; sby runs each engine in a process group of its own."""
    for stat in Path("/proc").glob("[0-9]*/stat"):
        try:
            fields = stat.read_text().rsplit(")", 1)[1].split()
            if int(fields[3]) == session:
                os.kill(int(stat.parent.name), signal.SIGKILL)
        except (OSError, IndexError, ValueError):
            pass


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
                kill_session(process.pid)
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
        kill_session(process.pid)
    sys.exit(f"formal: stopped by signal {signum}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=Path, help="build folder of the run")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL")
    parser.add_argument("--sram-dir", type=Path, help="the kit's SRAM folder, for its behavioral memory models")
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
    sram = args.sram_dir
    if sram is None and os.environ.get("PDK_ROOT"):
        sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    sram = sram.resolve() if sram else None
    commands = [setup(job, rtl, out, sram) for job in jobs]
    with ThreadPoolExecutor(max_workers=max(1, min(args.threads, 4))) as pool:
        results = list(pool.map(lambda pair: run(pair[0], pair[1], out, args.timeout), zip(jobs, commands)))

    lines = []
    for job, (got, detail, seconds) in zip(jobs, results):
        ok = got in expected_verdicts(job)
        lines.append(f"formal: {'ok ' if ok else 'BAD'} {job['name']:32} expected {job['expected']:22} "
                     f"got {got:22} {seconds:6.1f} s  {detail}")
    bad = sum(line.startswith("formal: BAD") for line in lines)
    lines.append(f"formal: {len(jobs) - bad} of {len(jobs)} jobs ended as expected; logs in {out}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
