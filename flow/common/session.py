import os

from openroad import Design, Tech

# The Tech object must outlive the Design, or OpenROAD crashes.
tech = Tech()
design = Design(tech)


def tcl(command):
    """Runs a Tcl command and raises on its error, which evalTclString alone ignores."""
    design.evalTclString("set ::flow_status [catch {" + command + "} ::flow_result]")
    result = design.evalTclString("set ::flow_result")
    if design.evalTclString("set ::flow_status") == "1":
        raise RuntimeError(result)
    return result


def open_stage():
    tcl("source flow/common/open.tcl")
    return design.getBlock()


def write_stage(name):
    tcl(f"write_db {os.environ['STAGE_DIR']}/{name}.odb")
