import argparse
import os
import re


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group")


# LEF CASES

def lef_pin_removed(lef):
    return re.sub(r"^\s*PIN dec_valid\n.*?^\s*END dec_valid\n", "", lef, count=1, flags=re.S | re.M)


def lef_pin_moved(lef):
    width = float(re.search(r"SIZE (\S+) BY", lef).group(1))
    pin = re.search(r"^\s*PIN smp_valid\n.*?^\s*END smp_valid\n", lef, re.S | re.M)
    moved = re.sub(r"RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)", f"RECT {width - 0.084:.3f} \\1 {width:.3f} \\2", pin.group(0))
    return lef[:pin.start()] + moved + lef[pin.end():]


def lef_wrong_size(lef):
    return re.sub(r"SIZE (\S+) BY", lambda size: f"SIZE {float(size.group(1)) + 1.0:.3f} BY", lef, count=1)


# LIBERTY CASES

def liberty_arcs_removed(liberty):
    start = liberty.index('pin("dec_valid")')
    end = group_end(liberty, start)
    pin = liberty[start:end]
    while "timing()" in pin:
        at = pin.index("timing()")
        pin = pin[:at] + pin[group_end(pin, at):]
    return liberty[:start] + pin + liberty[end:]


def liberty_slow_as_fast(liberty):
    return liberty.replace("library (tjd_ss)", "library (tjd_ff)", 1)


# SPEF CASES

# The first net with a load loses its parasitics.
def spef_net_removed(spef):
    for match in re.finditer(r"^\*D_NET .*?^\*END\n", spef, re.S | re.M):
        if re.search(r"^\*I \S+ I ", match.group(0), re.M):
            return spef[:match.start()] + spef[match.end():]
    raise ValueError("no net with a load")


# CONSTRAINTS CASES

def sdc_delay_moved(sdc):
    pattern = r"^set_input_delay (\S+) (-clock \S+ \S+ -max .*\{smp_valid\}\])$"
    return re.sub(pattern, lambda line: f"set_input_delay {float(line.group(1)) + 50.0:.1f} {line.group(2)}", sdc, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    views = args.views

    lef = read(os.path.join(views, "tjd.lef"))
    slow = read(os.path.join(views, "tjd_ss.lib"))
    spef = read(os.path.join(views, "tjd_ss.spef"))
    sdc = read(os.path.join(views, "tjd_func.sdc"))
    cases = {
        "lef_pin_removed": ("lef", lef_pin_removed(lef)),
        "lef_pin_moved": ("lef", lef_pin_moved(lef)),
        "lef_wrong_size": ("lef", lef_wrong_size(lef)),
        "liberty_arcs_removed": ("lib", liberty_arcs_removed(slow)),
        "liberty_slow_as_fast": ("lib", liberty_slow_as_fast(slow)),
        "spef_net_removed": ("spef", spef_net_removed(spef)),
        "sdc_delay_moved": ("sdc", sdc_delay_moved(sdc)),
    }

    for name, (kind, text) in cases.items():
        if text == {"lef": lef, "lib": slow, "spef": spef, "sdc": sdc}[kind]:
            raise ValueError(f"case {name} changed nothing")
        path = os.path.join(args.out, f"{name}.{kind}")
        write(path, text)
        work = f"--work {os.path.join(args.out, name)}"
        if kind == "lef":
            options = f"--lef {path}"
        elif name == "liberty_slow_as_fast":
            options = f"--lib ss {os.path.join(views, 'tjd_ss.lib')} --lib ff {path}"
        elif kind == "lib":
            options = f"--lib ss {path}"
        elif kind == "spef":
            options = f"--spef ss {path}"
        else:
            spefs = " ".join(f"--spef {corner} {os.path.join(views, f'tjd_{corner}.spef')}" for corner in ("ss", "ff"))
            options = f"{spefs} --sdc func {path} {args.sdc}"
        write(os.path.join(args.out, f"{name}.args"), f"{work} {options}\n")
    write(os.path.join(args.out, "cases.txt"), "\n".join(cases) + "\n")


if __name__ == "__main__":
    main()
