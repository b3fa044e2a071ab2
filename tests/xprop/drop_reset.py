import pathlib
import re
import shutil
import sys

# a copy of the RTL in which one register keeps its value through reset, for the self-test of the four-state run
if len(sys.argv) != 5:
    sys.exit("usage: drop_reset.py RTL_FOLDER OUTPUT_FOLDER FILE REGISTER")
source, output, file_name, register = sys.argv[1:]
output = pathlib.Path(output)
shutil.rmtree(output, ignore_errors=True)
output.mkdir(parents=True)
for path in pathlib.Path(source).glob("*.sv"):
    shutil.copy(path, output / path.name)

# the reset branch comes first in every block, so the first assignment of the register is its reset
target = output / file_name
lines = target.read_text().splitlines(keepends=True)
pattern = re.compile(r"^\s*" + re.escape(register) + r"\s*<=")
for index, line in enumerate(lines):
    if pattern.match(line):
        if not any(re.search(r"if\s*\(\s*!\s*\w*rst_n\s*\)", before) for before in lines[max(0, index - 12):index]):
            sys.exit(f"drop_reset: the first assignment of {register} in {file_name} is not in a reset branch")
        print(f"{file_name}:{index + 1}: dropped '{line.strip()}'")
        del lines[index]
        break
else:
    sys.exit(f"drop_reset: no assignment of {register} in {file_name}")
target.write_text("".join(lines))
