import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
PLATFORM_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_64x28.lef"]

# physical cells without logic
PHYSICAL = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}


def fail(name, text):
    print(f"FAIL {name}: {text}")
    sys.exit(1)


def read_masters(extra_lefs, name):
    masters = {}
    paths = [os.path.join(PLATFORM, lef) for lef in PLATFORM_LEFS] + extra_lefs
    for path in paths:
        if not os.path.exists(path):
            fail(name, f"no LEF at {path}")
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "size": (0.0, 0.0)}
                    masters[words[1]] = master
                elif master is not None and words[0] == "CLASS" and not master["class"]:
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif master is not None and words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
    return masters


def read_components(path, masters, name):
    # name, master, class and centre in um of each component
    if not os.path.exists(path):
        fail(name, f"no layout at {path}")
    units = None
    components = []
    inside = False
    text = ""
    with open(path) as def_file:
        for line in def_file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            words = text.split()
            text = ""
            if words[0] != "-":
                continue
            instance, master_name = words[1], words[2]
            if master_name not in masters:
                fail(name, f"master {master_name} of {instance} is in no LEF")
            master = masters[master_name]
            x = y = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    x, y = float(words[index + 2]), float(words[index + 3])
                    orient = words[index + 5]
            if x is None:
                fail(name, f"{instance} is not placed")
            width, height = master["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            components.append((instance, master_name, master["class"],
                               x / units + width / 2, y / units + height / 2))
    if units is None or not components:
        fail(name, f"no units or no components read from {path}")
    return components


def unescape(instance):
    return re.sub(r"\\(.)", r"\1", instance)


def read_net_pins(path, instances):
    # for each listed instance, its pins and the nets on them
    pins = {instance: {} for instance in instances}
    inside = False
    text = ""
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            words = text.split()
            text = ""
            if not words or words[0] != "-":
                continue
            net = words[1]
            for index in range(2, len(words) - 3):
                if words[index] == "(" and words[index + 3] == ")" and words[index + 1] in pins:
                    pins[words[index + 1]][words[index + 2]] = net
    return pins
