# Queue banks on masters of their own, for the grid basis

import argparse
import glob
import os
import re
import sys
import tomllib

import openroad

BANK_INSTANCE = re.compile(r"^core\.queue\.banks\.shot_ram_(\d)\.memory$")
ROLES = {"slow": "_slow_", "typical": "_typ_", "fast": "_fast_"}


class BanksError(Exception):
    pass


def progress(message):
    print(f"grid_banks: {message}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write a copy of the sign-off database in which each shot-queue "
                                     "bank has a master of its own, with that master's views, so that the sign-off's "
                                     "power.macro_mw can add power to one bank and not to its partner.")
    parser.add_argument("--config", required=True, help="the sign-off configuration, whose files.odb is copied")
    parser.add_argument("--master", required=True, help="the banks' master")
    parser.add_argument("--output", required=True, help="folder for the database, the views and banks.toml")
    return parser.parse_args()


# Run a Tcl command in the layout tool and stop on its error
# evalTclString returns an error's text as if it were a result, so the
# command runs under catch.
def evaluate(design, command):
    status = design.evalTclString(f"catch {{{command}}} ::grid_banks_result")
    result = design.evalTclString("set ::grid_banks_result")
    if status != "0":
        raise BanksError(f"{command.split()[0]}: {result}")
    return result


# Find the views that the sign-off reads for a kit memory: the flow's platform first, then the kit
def kit_views(master):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    views = {}
    for kind, pattern in (("lef", f"lef/{master}.lef"), ("model", f"verilog/{master}.v")):
        found = [path for folder in (platform, kit) for path in glob.glob(os.path.join(folder, pattern))]
        if not found:
            raise BanksError(f"no {kind} view of {master} in {platform} or {kit}")
        views[kind] = found[0]
    libs = sorted(glob.glob(os.path.join(platform, "lib", f"{master}_*.lib"))) \
        or sorted(glob.glob(os.path.join(kit, "lib", f"{master}_*.lib")))
    views["lib"] = {}
    for role, mark in ROLES.items():
        matching = [path for path in libs if mark in os.path.basename(path)[len(master):]]
        if len(matching) != 1:
            raise BanksError(f"{len(matching)} Liberty files of {master} for the {role} corner, not one")
        views["lib"][role] = matching[0]
    return views


# Copy a view with the master renamed, the Liberty library's name included
def renamed_copy(source, master, bank_master, output):
    with open(source, errors="replace") as stream:
        text = stream.read()
    if master not in text:
        raise BanksError(f"{source} does not name {master}")
    with open(output, "w") as stream:
        stream.write(text.replace(master, bank_master))
    return output


def power_nets(instance):
    return {term.getMTerm().getName(): term.getNet().getName() if term.getNet() else None
            for term in instance.getITerms() if term.getMTerm().getSigType() in ("POWER", "GROUND")}


def main():
    arguments = parse_arguments()
    try:
        with open(arguments.config, "rb") as stream:
            database = tomllib.load(stream).get("files", {}).get("odb")
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BanksError(f"cannot read {arguments.config}: {error}")
    if not database or not os.path.isfile(database):
        raise BanksError(f"{arguments.config} gives no database in files.odb that exists ({database})")
    os.makedirs(arguments.output, exist_ok=True)
    views = kit_views(arguments.master)
    progress(f"views of {arguments.master}: {views['lef']}, {views['model']}, {', '.join(views['lib'].values())}")

    tech = openroad.Tech()
    design = openroad.Design(tech)
    evaluate(design, f"read_db {{{database}}}")
    block = design.getBlock()
    if block is None:
        raise BanksError(f"no design in {database}")
    progress(f"read {database}")

    # Find the banks by name and master
    banks = {}
    for instance in block.getInsts():
        match = BANK_INSTANCE.match(instance.getName())
        if match:
            if instance.getMaster().getName() != arguments.master:
                raise BanksError(f"{instance.getName()} is a {instance.getMaster().getName()}, not a {arguments.master}")
            banks[int(match.group(1))] = instance
    if sorted(banks) != [0, 1, 2, 3]:
        raise BanksError(f"{database} holds banks {sorted(banks)} of core.queue.banks, not 0 to 3")

    # Give each bank a renamed copy of the master
    entries = []
    for index, instance in sorted(banks.items()):
        bank_master = f"{arguments.master}_bank{index}"
        stem = os.path.join(arguments.output, bank_master)
        lef = renamed_copy(views["lef"], arguments.master, bank_master, f"{stem}.lef")
        model = renamed_copy(views["model"], arguments.master, bank_master, f"{stem}.v")
        libs = {role: renamed_copy(path, arguments.master, bank_master,
                                   f"{stem}{os.path.basename(path)[len(arguments.master):]}")
                for role, path in views["lib"].items()}
        evaluate(design, f"read_lef -library {{{lef}}}")
        copy = design.getDb().findMaster(bank_master)
        if copy is None:
            raise BanksError(f"{lef} gives no master {bank_master}")
        before = power_nets(instance)
        if not instance.swapMaster(copy):
            raise BanksError(f"{instance.getName()} cannot take {bank_master}")
        if power_nets(instance) != before:
            raise BanksError(f"{instance.getName()} lost its supply connections on {bank_master}: {power_nets(instance)}")
        progress(f"{instance.getName()} is now a {bank_master}, supplies {before}")
        entries.append((instance.getName(), bank_master, lef, libs, model))

    # Write the database and the list that the grid configuration takes
    output = os.path.join(arguments.output, "signoff.odb")
    evaluate(design, f"write_db {{{output}}}")
    lines = [f"# Written by scripts/grid_banks.py from {database} and {arguments.config}: the banks",
             f"# of {arguments.master}, each on a renamed copy of it. Do not edit.",
             f'odb = "{output}"', ""]
    for name, bank_master, lef, libs, model in entries:
        lines += ["[[bank]]", f'instance = "{name}"', f'master = "{bank_master}"', f'lef = "{lef}"',
                  "lib = { " + ", ".join(f'{role} = "{path}"' for role, path in libs.items()) + " }",
                  f'model = ["{model}"]', ""]
    with open(os.path.join(arguments.output, "banks.toml"), "w") as stream:
        stream.write("\n".join(lines))
    progress(f"wrote {output} and {os.path.join(arguments.output, 'banks.toml')}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except BanksError as error:
        print(f"grid_banks: FAIL {error}")
        status = 1
    sys.exit(status)
