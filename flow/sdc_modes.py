#!/usr/bin/env python3
import pathlib
import sys
import tomllib

# The modes of a sign-off configuration as included, one line each: the SDC's
# file name without .sdc and the mode's name. No mode is an error.
root = pathlib.Path(sys.argv[1])
config = pathlib.Path(sys.argv[2])
modes = []
seen = set()


def read(path):
    if path in seen:
        sys.exit(f'sdc_modes: {path} includes itself')
    seen.add(path)
    data = tomllib.loads((root / path).read_text())
    if 'include' in data:
        read(pathlib.Path(data['include']))
    for mode in data.get('mode', []):
        for sdc in mode.get('sdc', []):
            modes.append((pathlib.Path(sdc).stem, mode['name']))


read(config)
if not modes:
    sys.exit(f'sdc_modes: {config} and what it includes name no mode')
for sdc, name in modes:
    print(sdc, name)
