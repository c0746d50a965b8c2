# Rerun a script inside OpenROAD's Python

import os
import shutil
import subprocess
import sys


def relaunch(tool, script, threads):
    # Stop where the rerun itself found no odb module
    flag = f"{tool.upper()}_RELAUNCHED"
    if os.environ.get(flag):
        print(f"{tool}: FAIL, OpenROAD's Python has no odb module", flush=True)
        sys.exit(2)
    openroad = shutil.which("openroad")
    if openroad is None:
        print(f"{tool}: FAIL, openroad not found", flush=True)
        sys.exit(2)
    environment = dict(os.environ, **{flag: "1"})
    command = [openroad, "-python", "-no_splash", "-exit", "-threads", str(threads), os.path.abspath(script)]
    process = subprocess.Popen(command + sys.argv[1:], env=environment, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    passed = False
    for line in process.stdout:
        print(line, end="", flush=True)
        passed = passed or line.strip() == f"{tool}: PASS"
    process.wait()

    # Trust only the closing line, since OpenROAD can end with 0 without running the script
    if process.returncode < 0:
        print(f"{tool}: FAIL, OpenROAD stopped on signal {-process.returncode}, on an unreadable database or in the "
              "script", flush=True)
        sys.exit(2)
    if process.returncode != 0:
        sys.exit(process.returncode)
    if not passed:
        print(f"{tool}: FAIL, OpenROAD ended without a result", flush=True)
        sys.exit(2)
    sys.exit(0)
