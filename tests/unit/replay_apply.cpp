#include <filesystem>

#include "check.h"
#include "core/changes.h"
#include "core/model.h"

using namespace lihir;

namespace {

std::string replaceAll(std::string text, const std::string& from, const std::string& to) {
  for (size_t at = text.find(from); at != std::string::npos; at = text.find(from, at + to.size()))
    text.replace(at, from.size(), to);
  return text;
}

struct Layout {
  Technology tech;
  Design design;
  NetSignatures signatures;
  ShapeIndex index;

  explicit Layout(const std::string& def) {
    readLef(check::platformLef("sg13g2_tech.lef"), tech);
    readLef(check::platformLef("sg13g2_stdcell.lef"), tech);
    readDef(def, tech, design);
    signatures = computeSignatures(tech, design);
    index.build(tech, design);
  }
  std::string of(const std::string& net) const {
    int found = design.net(net);
    return found < 0 ? "missing" : signatures.byNet[size_t(found)];
  }
  std::string digest(const std::string& layer, const Rect& window) const {
    return fillDigest(tech, index, tech.layer(layer), window);
  }
};

ChangeRecord diode(const Layout& layout, const std::string& net, const std::string& gate, const std::string& name,
                   Point at) {
  ChangeRecord record;
  record.kind = ChangeKind::Diode;
  record.net = net, record.signature = layout.of(net), record.gateInstance = gate, record.gatePin = "A";
  record.diodeCell = "sg13g2_antennanp", record.diodeInstance = name, record.at = at, record.orient = Orient::N;
  return record;
}

ChangeRecord jump(const Layout& layout, const std::string& net, const std::string& gate) {
  ChangeRecord record;
  record.kind = ChangeKind::Jump;
  record.net = net, record.signature = layout.of(net), record.gateInstance = gate, record.gatePin = "A";
  record.fromLayer = "Metal3", record.toLayer = "Metal4", record.guides = {{100800, 7200, 136800, 11340}};
  return record;
}

ChangeRecord via(const Layout& layout, const std::string& net, Point at) {
  ChangeRecord record;
  record.kind = ChangeKind::Via;
  record.net = net, record.signature = layout.of(net), record.cutLayer = "Via1", record.at = at;
  record.oldVia = "Via1_XX", record.newVia = "Via1_DC1B";
  return record;
}

ChangeRecord decap(const std::string& filler, const std::string& cell, const std::string& name, Point at) {
  ChangeRecord record;
  record.kind = ChangeKind::Decap;
  record.fillerInstance = filler, record.fillerCell = cell, record.decapCell = "sg13g2_decap_4";
  record.decapInstance = name, record.at = at, record.orient = Orient::N;
  return record;
}

ChangeRecord fill(const std::string& layer, const Rect& window, const std::string& digest, std::vector<Rect> shapes) {
  ChangeRecord record;
  record.kind = ChangeKind::Fill;
  record.layer = layer, record.window = window, record.digest = digest, record.shapes = std::move(shapes);
  return record;
}

std::string reportLine(const ReplayReport& report, size_t index) {
  if (index >= report.entries.size()) return "missing";
  const ReplayEntry& entry = report.entries[index];
  return replayOutcomeName(entry.outcome) + " " + entry.object + " " + entry.reason + " " + entry.detail;
}

bool hasVia(const Layout& layout, const std::string& net, Point at, const std::string& name) {
  int index = layout.design.net(net);
  if (index < 0) return false;
  for (const ViaInstance& instance : layout.design.nets[size_t(index)].vias)
    if (instance.at == at && layout.tech.vias[size_t(instance.via)].name == name) return true;
  return false;
}

bool hasFill(const Layout& layout, const std::string& layer, const Rect& rect) {
  for (const FillShape& shape : layout.design.fills)
    if (layout.tech.layers[size_t(shape.layer)].name == layer && shape.rect == rect) return true;
  return false;
}

}  // namespace

int main() {
  std::string folder = check::scratch("replay_apply");
  std::string source = check::caseFile("replay_small/block.def");
  std::string policy = check::caseFile("replay_small/policy.txt");
  std::string rules = check::sourceDir() + "/rules/sg13g2.rules";
  Layout start(source);

  // The Metal5 window was planned before the wire of nz was drawn through it
  std::string earlier = folder + "/earlier.def";
  check::writeText(earlier, replaceAll(check::readText(source), "      + ROUTED Metal5 ( 120000 6000 ) ( 130000 6000 ) ;",
                                       "      ;"));
  Layout before(earlier);
  CHECK(before.design.net("nz") >= 0 && before.design.nets[size_t(before.design.net("nz"))].segments.empty(),
        "the earlier layout has nz without its Metal5 wire");

  // CHANGE LIST
  Rect metal4Window{0, 0, 100000, 11340}, metal5Window{100000, 0, 200000, 11340}, metal3Window{0, 0, 100000, 11340};
  Rect keptShape{110000, 2000, 112000, 7000}, crossedShape{125000, 5000, 127000, 10000};
  Rect activWindow{190000, 0, 210000, 11340}, activShape{200000, 4500, 203400, 7900}, activCut{200000, 4500, 203400, 6000};
  Rect activWide{199500, 4500, 203400, 7900};
  ChangeRecord renamed = via(start, "nr", {92000, 5000});
  renamed.net = "nr_before";
  ChangeRecord lostGate = jump(start, "nlong", "ug");
  lostGate.gateInstance = "ug_gone";
  lostGate.gateMaster = "sg13g2_nand2_1";
  ChangeList list;
  list.design = "replay_small";
  list.units = 1000;
  list.records = {
      diode(start, "nlong", "ug", "lihir_antenna_1_0", {276480, 0}),   // on fillers fa1 and fa2
      diode(start, "nlong", "ug", "lihir_antenna_1_1", {283200, 0}),   // where uo now sits
      diode(start, "nshort", "us", "lihir_antenna_1_2", {151200, 0}),  // its gate does not violate
      jump(start, "nlong", "ug"),
      lostGate,
      via(start, "nv", {62000, 5000}),
      via(start, "nw", {72000, 5000}),  // nx runs 0.085 um above the new pad
      via(start, "nv", {64000, 5000}),  // no via there
      renamed,
      decap("fd1", "sg13g2_fill_2", "lihir_decap_1_0", {99840, 0}),
      decap("fd2", "sg13g2_fill_2", "lihir_decap_1_0", {99840, 0}),
      decap("fe1", "sg13g2_fill_1", "lihir_decap_1_1", {110400, 0}),
      fill("Metal4", metal4Window, start.digest("Metal4", metal4Window), {{10000, 2000, 15000, 4000}}),
      fill("Metal5", metal5Window, before.digest("Metal5", metal5Window), {keptShape, crossedShape}),
      fill("Metal3", metal3Window, start.digest("Metal3", metal3Window), {{50000, 8000, 52000, 10000}}),
      fill("Activ", activWindow, cellDigest(start.tech, start.design, activWindow), {activShape}),
      // planned again, one shape cut short and one widened
      fill("Activ", activWindow, cellDigest(start.tech, start.design, activWindow), {activShape, activCut}),
      fill("Activ", activWindow, cellDigest(start.tech, start.design, activWindow), {activWide}),
  };
  std::string changes = folder + "/list.changes";
  writeChanges(list, changes);
  for (size_t r = 0; r < list.records.size(); ++r) list.records[r].line = int(r + 4);

  // ENGINE STAGES
  std::string lefs = " --lef " + check::platformLef("sg13g2_tech.lef") + " --lef " + check::platformLef("sg13g2_stdcell.lef");
  std::string common = check::engine() + " replay" + lefs + " --changes " + changes + " --policy " + policy;
  int cells = check::run(common + " --stage cells --def " + source + " --report " + folder + "/cells.tsv --patch-def " +
                         folder + "/cells.def --guides " + folder + "/jumps.guide --replayed " + folder +
                         "/cells.changes > " + folder + "/cells.log 2>&1");
  CHECK(cells == 0, "the cells stage runs, see " + folder + "/cells.log");
  int wires = check::run(common + " --stage wires --def " + folder + "/cells.def --rules " + rules + " --cells " +
                         folder + "/cells.tsv --cells-changes " + folder + "/cells.changes --report " + folder +
                         "/replay.tsv --patch-def " + folder + "/replayed.def --replayed " + folder +
                         "/replayed.changes > " + folder + "/wires.log 2>&1");
  CHECK(wires == 0, "the wires stage runs, see " + folder + "/wires.log");
  if (cells != 0 || wires != 0) return check::finish();

  ReplayReport report = readReplayReport(folder + "/replay.tsv");
  CHECK(report.entries.size() == list.records.size(), "one entry for each record");
  for (size_t r = 0; r < std::min(report.entries.size(), list.records.size()); ++r)
    CHECK(report.entries[r].line == list.records[r].line && report.entries[r].kind == list.records[r].kind,
          "entry " + std::to_string(r) + " follows the list's line and kind");
  auto outcome = [&](size_t index, ReplayOutcome wanted, const std::string& reason, const std::string& fragment,
                     const std::string& what) {
    bool ok = index < report.entries.size() && report.entries[index].outcome == wanted &&
              report.entries[index].reason == reason && report.entries[index].detail.find(fragment) != std::string::npos;
    CHECK(ok, what + " [" + reportLine(report, index) + "]");
  };

  // APPLIED
  outcome(0, ReplayOutcome::Applied, "", "", "a diode on the fillers of its record is applied");
  outcome(3, ReplayOutcome::Applied, "", "", "a jump whose gate still violates is applied");
  outcome(5, ReplayOutcome::Applied, "", "", "a legal swap of a single via is applied");
  outcome(8, ReplayOutcome::Applied, "", "", "a swap on a renamed net is applied on the net its signature finds");
  CHECK(report.entries.size() > 8 && report.entries[8].object == "nr", "the renamed swap's entry names nr");
  outcome(9, ReplayOutcome::Applied, "", "", "a decap on its two fillers is applied (first filler)");
  outcome(10, ReplayOutcome::Applied, "", "", "a decap on its two fillers is applied (second filler)");
  outcome(12, ReplayOutcome::Applied, "", "", "fill in a window whose digest holds is applied");
  outcome(15, ReplayOutcome::Applied, "", "", "Activ fill in a window without cells is applied");
  outcome(16, ReplayOutcome::Applied, "", "",
          "Activ fill that a later round records again, one shape cut short inside the first, is applied too");
  outcome(17, ReplayOutcome::Applied, "", "", "Activ fill widened around a shape placed already is applied");

  // ADAPTED
  outcome(1, ReplayOutcome::Adapted, "site_moved", "moved from (283.200 0.000) to (283.200 3.780)",
          "a diode whose site is taken moves to the nearest free site");
  outcome(13, ReplayOutcome::Adapted, "replanned", "window changed, planned again: 1 of 2 shapes",
          "a window whose digest changed keeps the shape that keeps its space");

  // DROPPED
  outcome(2, ReplayOutcome::Dropped, "no_violation", "breaks no rule",
          "a diode at a gate that no longer violates is dropped");
  outcome(4, ReplayOutcome::Dropped, "no_gate", "no pin sg13g2_nand2_1/A on net nlong",
          "a jump whose gate master is not on the net is dropped");
  outcome(6, ReplayOutcome::Dropped, "illegal", "", "a swap that a neighbour makes illegal is dropped");
  outcome(7, ReplayOutcome::Dropped, "no_via", "no single Via1_XX at (64.000 5.000)",
          "a swap of a via that is gone is dropped");
  outcome(11, ReplayOutcome::Dropped, "filler_moved", "no filler sg13g2_fill_1 under the decap's place, where fe1 was",
          "a decap whose filler is gone is dropped");
  outcome(14, ReplayOutcome::Dropped, "no_room", "none of its 1 shapes keeps its space", "fill on a wire is dropped");

  // REPLAYED LAYOUT
  Layout replayed(folder + "/replayed.def");
  const Design& design = replayed.design;
  int first = design.component("lihir_antenna_1_0"), moved = design.component("lihir_antenna_1_1");
  CHECK(first >= 0 && design.components[size_t(first)].origin == (Point{276480, 0}), "the applied diode is placed");
  CHECK(moved >= 0 && design.components[size_t(moved)].origin == (Point{283200, 3780}) &&
            design.components[size_t(moved)].orient == Orient::FS,
        "the moved diode takes the orientation of its row");
  CHECK(design.component("fa1") < 0 && design.component("fa2") < 0, "the diode replaces fa1 and fa2");
  CHECK(design.component("lihir_replay_fill_0") >= 0 &&
            design.components[size_t(design.component("lihir_replay_fill_0"))].origin == (Point{277920, 0}),
        "a filler closes the 0.48 um that the diode leaves of fa2");
  CHECK(design.component("lihir_antenna_1_2") < 0, "the dropped diode is not placed");
  int nlong = design.net("nlong");
  int pins = 0;
  if (nlong >= 0)
    for (const NetPin& pin : design.nets[size_t(nlong)].pins)
      if (pin.component == first || pin.component == moved) ++pins;
  CHECK(pins == 2, "both diodes join nlong");
  CHECK(replayed.of("nlong") == start.of("nlong"), "diodes leave the signature of their net as it was");
  CHECK(hasVia(replayed, "nv", {62000, 5000}, "Via1_DC1B"), "nv has its double cut");
  CHECK(hasVia(replayed, "nw", {72000, 5000}, "Via1_XX"), "nw keeps its single cut");
  CHECK(hasVia(replayed, "nr", {92000, 5000}, "Via1_DC1B"), "nr has its double cut");
  CHECK(design.component("lihir_decap_1_0") >= 0 && design.component("fd1") < 0 && design.component("fd2") < 0,
        "the decap replaces fd1 and fd2");
  CHECK(hasFill(replayed, "Metal4", {10000, 2000, 15000, 4000}), "the applied fill shape is in FILLS");
  CHECK(hasFill(replayed, "Metal5", keptShape) && !hasFill(replayed, "Metal5", crossedShape),
        "the adapted window keeps only the shape clear of nz");
  CHECK(!hasFill(replayed, "Metal3", {50000, 8000, 52000, 10000}), "the dropped fill shape is not in FILLS");

  // JUMP GUIDES
  std::string guides = check::readText(folder + "/jumps.guide");
  CHECK(guides.rfind("nlong\n(\n", 0) == 0, "the guides name the jump net");
  CHECK(guides.find("100800 7200 136800 11340 Metal4") != std::string::npos, "the hop is guided on Metal4");
  CHECK(guides.find("\n0 7200 108000 11340 Metal3") != std::string::npos &&
            guides.find("129600 7200 288000 11340 Metal3") != std::string::npos &&
            guides.find("\n0 7200 288000 11340 Metal3") == std::string::npos,
        "the lower layer keeps its guide on both sides of the hop and loses the cells inside it");

  // REPLAYED LIST
  ChangeList written = readChanges(folder + "/replayed.changes");
  int kept = 0;
  for (const ReplayEntry& entry : report.entries) kept += entry.outcome != ReplayOutcome::Dropped;
  CHECK(int(written.records.size()) == kept, "the replayed list holds one record for each applied or adapted entry");
  bool movedRecord = false, renamedRecord = false;
  for (const ChangeRecord& record : written.records) {
    movedRecord = movedRecord || (record.diodeInstance == "lihir_antenna_1_1" && record.at == (Point{283200, 3780}));
    renamedRecord = renamedRecord || (record.kind == ChangeKind::Via && record.net == "nr" && record.signature == start.of("nr"));
  }
  CHECK(movedRecord, "the moved diode is recorded at its new place");
  CHECK(renamedRecord, "the renamed swap is recorded on nr");

  // BAD INPUT
  // Units that differ from the layout's stop the replay before it writes anything.
  ChangeList other = list;
  other.units = 2000;
  writeChanges(other, folder + "/units.changes");
  std::filesystem::remove(folder + "/units.def");
  int status = check::run(check::engine() + " replay" + lefs + " --changes " + folder + "/units.changes --policy " +
                          policy + " --stage cells --def " + source + " --report " + folder + "/units.tsv --patch-def " +
                          folder + "/units.def --guides " + folder + "/units.guide --replayed " + folder +
                          "/units.replayed > " + folder + "/units.log 2>&1");
  CHECK(status != 0 && !std::filesystem::exists(folder + "/units.def") &&
            check::readText(folder + "/units.log").find("units 2000 differ") != std::string::npos,
        "a list in other units is refused with the reason and no layout is written");
  return check::finish();
}
