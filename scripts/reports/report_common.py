# ============================================================================
# report_common.py
# Table, tool run and exit handling common to reports
# ============================================================================

import concurrent.futures
import os
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
REPORT_DIR = ROOT / "build" / "reports"
TCL_DIR = pathlib.Path(__file__).resolve().parent

MAX_JOBS = 4

# Tool logs and work files go beside the report.
work_dir = REPORT_DIR


class CannotRun(Exception):
    pass


# ---------------------------------------------------------------- tables
def format_table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for index, row in enumerate(cells):
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def ps(value):
    return f"{value:.1f}"


class Report:
    def __init__(self, name, output=None):
        self.name = name
        self.output = pathlib.Path(output) if output else REPORT_DIR / f"{name}.txt"
        self.lines = []
        self.misses = []
        self.errors = []

    def title(self, text):
        self.lines += [text, "=" * len(text), ""]

    def table(self, header, rows):
        self.lines += format_table(header, rows) + [""]

    def text(self, *lines):
        self.lines += list(lines)

    def miss(self, text):
        self.misses.append(text)

    def error(self, text):
        self.errors.append(text)

    def finish(self):
        verdict = "PASS"
        if self.misses:
            verdict = "FAIL"
        if self.errors:
            verdict = "ERROR"
        body = list(self.lines)
        body += [f"miss: {text}" for text in self.misses]
        body += [f"cannot run: {text}" for text in self.errors]
        body.append(f"{self.name.upper()} {verdict}")
        self.output.parent.mkdir(parents=True, exist_ok=True)
        self.output.write_text("\n".join(body) + "\n")
        print("\n".join(body))
        print(f"written to {self.output}")
        return 0 if verdict == "PASS" else 1


def run_main(name, body, output=None):
    """Runs body(report). A CannotRun or a crash fails the report, never passes it."""
    global work_dir
    report = Report(name, output)
    work_dir = report.output.parent
    try:
        body(report)
    except CannotRun as error:
        report.error(str(error))
    except Exception as error:
        report.error(f"{type(error).__name__}: {error}")
    sys.exit(report.finish())


# ---------------------------------------------------------------- inputs
def need_file(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"{what} {path} is missing or empty")
    return path


def jobs_count(value):
    return max(1, min(MAX_JOBS, int(value)))


def design_session(options, corner):
    """The tool and settings that report_design.tcl reads for one corner."""
    env = {"REPORT_CORNER": corner}
    if getattr(options, "db", None):
        env["REPORT_DB"] = need_file(options.db, "database")
        tool = "openroad"
    else:
        if not options.netlist:
            raise CannotRun("give --db or --netlist")
        env["REPORT_NETLISTS"] = " ".join(str(need_file(path, "netlist")) for path in options.netlist)
        env["REPORT_TOP"] = options.top
        tool = "sta"
    if options.spef:
        env["REPORT_SPEF"] = need_file(options.spef.format(corner=corner), "SPEF")
    if options.partition_spef:
        env["REPORT_PARTITION_SPEF"] = need_file(options.partition_spef.format(corner=corner), "SPEF")
    return tool, env


# ---------------------------------------------------------------- tool runs
def run_tool(tool, script, env_vars, log_name, timeout):
    """Runs one sta or openroad session from the repository root and returns its output."""
    if tool == "sta":
        command = ["sta", "-no_init", "-exit", str(script)]
    else:
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)]
    env = dict(os.environ)
    env.update({key: str(value) for key, value in env_vars.items()})
    log = work_dir / "logs" / log_name
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun(f"{tool} is not on the PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{tool} {script.name} ran past {timeout} s")
    output = result.stdout + result.stderr
    settings = " ".join(f"{key}={shlex.quote(str(value))}" for key, value in env_vars.items())
    log.write_text(f"# {settings} {' '.join(command)}\n" + output)
    if result.returncode != 0 or "REPORT DONE" not in output:
        tail = [line for line in output.splitlines() if line.strip()][-5:]
        raise CannotRun(f"{tool} {script.name} stopped (exit {result.returncode}), see {log}: " + " | ".join(tail))
    return output


def run_parallel(function, arguments, jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(function, arguments))
