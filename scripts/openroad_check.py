import json
import os
import subprocess


def run_openroad(script, variables, work, name, timeout):
    """Run one openroad session that writes CHECK_JSON; return (data, None) or (None, reason)."""
    database = variables.get("CHECK_ODB", "")
    if database and not os.path.isfile(database):
        return None, "no database at %s" % database
    os.makedirs(work, exist_ok=True)
    result = os.path.join(work, name + ".json")
    log = os.path.join(work, name + ".log")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, CHECK_JSON=os.path.abspath(result), CHECK_WORK=os.path.abspath(work),
                       **variables)
    try:
        with open(log, "w") as output:
            run = subprocess.run(["openroad", "-no_init", "-exit", script], env=environment,
                                 stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, "openroad timed out after %d s (log %s)" % (timeout, log)
    if run.returncode != 0 or not os.path.exists(result):
        with open(log) as output:
            errors = [line.strip() for line in output if "ERROR" in line or line.startswith("Error")]
        return None, "openroad exited with %d (log %s)%s" % (
            run.returncode, log, ": " + errors[-1] if errors else "")
    with open(result) as file:
        return json.load(file), None


class Report:
    def __init__(self, title):
        self.title = title
        self.failures = 0

    def figure(self, line):
        print("     " + line)

    def item(self, name, ok, detail):
        print("%s %-24s %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failures += 1

    def unmeasured(self, name, reason):
        self.item(name, False, "cannot be measured: " + reason)

    def verdict(self):
        if self.failures:
            print("%s: FAIL (%d %s)" % (self.title, self.failures, "item" if self.failures == 1 else "items"))
            return 1
        print("%s: PASS" % self.title)
        return 0
