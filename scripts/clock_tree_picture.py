#!/usr/bin/env python3
# Clock tree picture of the final layout

import argparse
import collections
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

TREES = ("clk_core", "clk_cfg")

# Walk both trees from their ports, list them, and draw them when the GUI is
# built in. Each step prints a line, so a failed session shows where it stopped.
TREE_TCL = r"""
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set list [open $::env(PICTURE_LIST) w]

proc box {object} {
    global dbu
    set box [$object getBBox]
    return [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Walk each clock network from its port
foreach clock {clk_core clk_cfg} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "clock_tree_picture: FAIL clock port $clock is missing or open"
        exit 1
    }
    set pending [list [$port getNet]]
    set seen {}
    set counts {buffer 0 gate 0 load 0}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lappend ::picture_nets($clock) [$net getName]
        puts $list "net\t$clock\t[$net getName]"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set next NULL
            if {[regexp {^(BUF|CLKBUF|HB)} $master]} {
                set kind buffer
                set next [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set kind gate
                set next [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                # The tree builder hangs unloaded inverters on leaf nets to balance them
                set kind load
            } else {
                continue
            }
            dict incr counts $kind
            lappend ::picture_cells($clock) [$inst getName]
            puts $list "cell\t$clock\t[$inst getName]\t$master\t$kind\t[box $inst]"
            if {$next ne "NULL"} {
                lappend pending $next
            }
        }
    }
    puts "clock_tree_picture: $clock has [llength $::picture_nets($clock)] nets, [dict get $counts buffer] buffers,\
 [dict get $counts gate] clock gates and [dict get $counts load] dummy loads"
    if {[dict get $counts buffer] == 0} {
        puts "clock_tree_picture: FAIL no clock tree is built for $clock in $::env(PICTURE_DB)"
        exit 1
    }
}

# List the macros and the outline
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $list "macro\t[$inst getName]\t[box $inst]"
    }
}
puts $list "die\t[box $block]"
close $list
puts "clock_tree_picture: trees listed in $::env(PICTURE_LIST)"
if {$::env(PICTURE_RENDERER) eq "klayout"} {
    exit 0
}
if {![ord::openroad_gui_compiled]} {
    puts "clock_tree_picture: this openroad has no GUI"
    exit 3
}

# Draw the clock nets alone, then every cell, over the same area
# Focused nets are the only ones drawn; highlight groups colour each tree.
set ::picture_area [box $block]
gui::show {
    gui::set_display_controls {*} visible false
    gui::set_display_controls {Layers/*} visible true
    gui::set_display_controls {Nets/*} visible true
    gui::set_display_controls {Shape Types/Routing/*} visible true
    gui::set_display_controls {Instances/Macro} visible true
    foreach {clock net_group cell_group} {clk_core 0 1 clk_cfg 3 4} {
        foreach name $::picture_nets($clock) {
            gui::focus_net [[ord::get_db_block] findNet $name]
            gui::highlight_net $name $net_group
        }
        foreach name $::picture_cells($clock) {
            gui::highlight_inst $name $cell_group
        }
    }
    save_image -area $::picture_area -width $::env(PICTURE_WIDTH) $::env(PICTURE_CLOCKS)
    puts "clock_tree_picture: clock nets drawn in $::env(PICTURE_CLOCKS)"

    gui::clear_highlights -1
    gui::clear_focus_nets
    gui::set_display_controls {*} visible false
    gui::set_display_controls {Layers/*} visible true
    gui::set_display_controls {Nets/*} visible true
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    gui::set_display_controls {Instances/*} visible true
    gui::set_display_controls {Instances/Physical/*} visible false
    gui::set_display_controls {Shape Types/*} visible true
    gui::set_display_controls {Shape Types/Routing/*} visible false
    save_image -area $::picture_area -width $::env(PICTURE_WIDTH) $::env(PICTURE_CELLS)
    puts "clock_tree_picture: placement drawn in $::env(PICTURE_CELLS)"
} false
"""


def log(message):
    print(f"clock_tree_picture: {message}", flush=True)


def fail(message):
    log(f"FAIL {message}")
    sys.exit(1)


def drawn_share(path):
    # Size of a picture and its share of pixels off the most common colour
    picture = lay.PixelBuffer.read_png(str(path))
    colours = collections.Counter(picture.pixel(x, y) for y in range(0, picture.height(), 4)
                                  for x in range(0, picture.width(), 4))
    background = colours.most_common(1)[0][1]
    return picture.width(), picture.height(), 1 - background / sum(colours.values())


def check_pictures(paths):
    # A picture of the outline alone has about 1% drawn
    sizes = []
    for path in paths:
        if not Path(path).exists():
            return f"{path} was not written"
        width, height, share = drawn_share(path)
        if share < 0.03:
            return f"{path} is nearly empty ({100 * share:.1f}% drawn)"
        sizes.append((width, height))
        log(f"{path}: {width} x {height} pixels, {100 * share:.0f}% drawn")
    if len(set(sizes)) != 1:
        return f"the pictures differ in size: {sizes}"
    return ""


def plain(name):
    return name.replace("\\", "")


def read_list(path):
    nets = {tree: set() for tree in TREES}
    cells = []
    macros = []
    die = None
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "net":
            nets[fields[1]].add(plain(fields[2]))
        elif fields[0] == "cell":
            cells.append((fields[1], fields[2], fields[4], [float(value) for value in fields[5].split()]))
        elif fields[0] == "macro":
            macros.append([float(value) for value in fields[2].split()])
        elif fields[0] == "die":
            die = [float(value) for value in fields[1].split()]
    return nets, cells, macros, die


def run_openroad(args, listing, clocks, cells):
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen", PICTURE_DB=str(args.database),
                       PICTURE_LIST=str(listing), PICTURE_CLOCKS=str(clocks), PICTURE_CELLS=str(cells),
                       PICTURE_WIDTH=str(args.width), PICTURE_RENDERER=args.renderer)
    script = args.out / "clock_tree_picture.tcl"
    script.write_text(TREE_TCL)
    log(f"running openroad on {args.database}")
    result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", str(args.threads), str(script)],
                            env=environment, capture_output=True, text=True)
    (args.out / "clock_tree_picture.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("clock_tree_picture:"):
            print(line, flush=True)
    return result.returncode


def render_klayout(args, listing, clocks, cells):
    nets, tree_cells, macros, die = read_list(listing)

    # Read the LEF geometry for every macro
    # The kit's LEF names a GDS cell (FOREIGN) for each macro, which KLayout
    # would leave empty, so the LEF geometry is asked for. LEF paths are taken
    # from the DEF's folder unless they are absolute.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.net_property_name = "net"
    config.macro_resolution_mode = 1
    config.read_lef_with_def = False
    platform = Path("build/platform/asap7/lef").resolve()
    config.lef_files = [str(platform / name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")]
    options.lefdef_config = config

    # Keep the reader's warnings in a log of their own
    log(f"reading {args.def_file} in KLayout, warnings in {args.out / 'klayout_read.log'}")
    source = db.Layout()
    sys.stdout.flush()
    saved = {stream: os.dup(stream) for stream in (1, 2)}
    with open(args.out / "klayout_read.log", "w") as warnings:
        for stream in saved:
            os.dup2(warnings.fileno(), stream)
        try:
            source.read(str(args.def_file), options)
        finally:
            for stream, copy in saved.items():
                os.dup2(copy, stream)
                os.close(copy)
    top = source.top_cell()

    # Copy the shapes of the clock nets, one layer per tree
    picture = db.Layout()
    picture.dbu = source.dbu
    drawing = picture.create_cell("clocks")
    layers = {tree: picture.layer(index + 1, 0) for index, tree in enumerate(TREES)}
    cell_layers = {tree: picture.layer(index + 11, 0) for index, tree in enumerate(TREES)}
    outline = picture.layer(20, 0)
    owner = {name: tree for tree in TREES for name in nets[tree]}
    copied = {tree: 0 for tree in TREES}
    for layer_index in source.layer_indexes():
        shapes = top.shapes(layer_index)
        for shape in shapes.each():
            if not shape.has_prop_id():
                continue
            tree = owner.get(plain(str(shape.property("net"))))
            if tree is None:
                continue
            drawing.shapes(layers[tree]).insert(shape.polygon if shape.is_polygon() else shape.bbox())
            copied[tree] += 1
    for tree in TREES:
        log(f"{tree}: {copied[tree]} wire and via shapes copied")
        if copied[tree] == 0:
            fail(f"no wiring of {tree} found in {args.def_file}")

    # Add the clock cells, the SRAM outlines and the die
    micron = 1 / picture.dbu
    for tree, _, _, (x0, y0, x1, y1) in tree_cells:
        drawing.shapes(cell_layers[tree]).insert(db.Box(x0 * micron, y0 * micron, x1 * micron, y1 * micron))
    for x0, y0, x1, y1 in macros + [die]:
        drawing.shapes(outline).insert(db.Path([db.Point(x0 * micron, y0 * micron), db.Point(x1 * micron, y0 * micron),
                                                db.Point(x1 * micron, y1 * micron), db.Point(x0 * micron, y1 * micron),
                                                db.Point(x0 * micron, y0 * micron)], 0.2 * micron))

    # Add the logic cells and SRAMs for the placement picture
    # Fill, tap and decap cells and the supply vias are left out.
    placement = picture.create_cell("cells")
    cell_layer = picture.layer(30, 0)
    macro_layer = picture.layer(31, 0)
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("fakeram"):
            placement.shapes(macro_layer).insert(instance.bbox())
        elif "_ASAP7_75t_" in name and not name.startswith(("FILLER", "DECAP", "TAPCELL")):
            placement.shapes(cell_layer).insert(instance.bbox())
    placement.shapes(outline).insert(drawing.shapes(outline))
    view_box = db.Box(die[0] * micron, die[1] * micron, die[2] * micron, die[3] * micron)
    height = int(args.width * view_box.height() / view_box.width())

    # Draw each cell alone from a saved copy
    copy = args.out / "clock_tree_picture.oas"
    picture.write(str(copy))
    colours = {1: 0x00c000, 2: 0xff00ff, 11: 0xffff00, 12: 0xff3030, 20: 0xc0c0c0, 30: 0x8080ff, 31: 0xc0c0c0}
    for name, path in (("clocks", clocks), ("cells", cells)):
        view = lay.LayoutView()
        view.set_config("background-color", "#000000")
        view.set_config("grid-visible", "false")
        index = view.load_layout(str(copy), True)
        view.active_cellview().cell_name = name
        view.clear_layers()
        for layer_index in picture.layer_indexes():
            info = picture.get_info(layer_index)
            properties = lay.LayerProperties()
            properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
            properties.fill_color = colours.get(info.layer, 0xffffff)
            properties.frame_color = colours.get(info.layer, 0xffffff)
            properties.dither_pattern = 0 if info.layer in (11, 12, 31) else 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_box(view_box.to_dtype(picture.dbu))
        view.save_image(str(path), args.width, height)
        log(f"drawn in {path}")


def main():
    parser = argparse.ArgumentParser(description="Pictures of the clock trees and of the placement, of equal size")
    parser.add_argument("--database", type=Path, default=Path("build/flow/results/asap7/agave_rce/eco/6_final.odb"))
    parser.add_argument("--def-file", type=Path, default=None, help="DEF for KLayout, beside the database by default")
    parser.add_argument("--out", type=Path, default=Path("build/notes"))
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--renderer", choices=("auto", "openroad", "klayout"), default="auto")
    args = parser.parse_args()
    if args.def_file is None:
        args.def_file = args.database.with_suffix(".def")
    if not args.database.exists():
        fail(f"{args.database} not found")
    args.out.mkdir(parents=True, exist_ok=True)
    listing = args.out / "clock_trees.tsv"
    clocks = args.out / "clock_tree.png"
    cells = args.out / "clock_tree_placement.png"
    for path in (listing, clocks, cells):
        path.unlink(missing_ok=True)

    # Draw with the OpenROAD GUI under an offscreen Qt
    status = run_openroad(args, listing, clocks, cells)
    if status not in (0, 3) or not listing.exists():
        fail(f"openroad stopped with status {status}, see {args.out / 'clock_tree_picture.log'}")
    problem = check_pictures((clocks, cells)) if args.renderer != "klayout" else "KLayout was asked for"
    if not problem:
        log(f"PASS pictures in {clocks} and {cells}")
        return
    if args.renderer == "openroad":
        fail(problem)

    # Fall back to KLayout on the DEF
    log(f"{problem}, so KLayout draws them")
    if not args.def_file.exists():
        fail(f"{args.def_file} not found")
    render_klayout(args, listing, clocks, cells)
    problem = check_pictures((clocks, cells))
    if problem:
        fail(problem)
    log(f"PASS pictures in {clocks} and {cells}")


if __name__ == "__main__":
    main()
