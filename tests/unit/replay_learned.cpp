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

  explicit Layout(const std::string& def) {
    readLef(check::platformLef("sg13g2_tech.lef"), tech);
    readLef(check::platformLef("sg13g2_stdcell.lef"), tech);
    readDef(def, tech, design);
    signatures = computeSignatures(tech, design);
  }
  std::string of(const std::string& net) const {
    int found = design.net(net);
    return found < 0 ? "missing" : signatures.byNet[size_t(found)];
  }
  Rect pin(const std::string& instance, const std::string& pin) const {
    return pinExtent(tech, design.components[size_t(design.component(instance))], pin);
  }
};

ChangeRecord via(const Layout& layout, const std::string& net, Point at) {
  ChangeRecord record;
  record.kind = ChangeKind::Via;
  record.net = net, record.signature = layout.of(net), record.cutLayer = "Via1", record.at = at;
  record.oldVia = "Via1_XX", record.newVia = "Via1_DC1B";
  return record;
}

ChangeRecord learned(ChangeKind kind, const ChangeRecord& edit, const LearnedEvidence& evidence) {
  ChangeRecord record;
  record.kind = kind;
  record.net = edit.net, record.signature = edit.signature;
  record.evidence = evidence;
  record.edit = std::make_shared<ChangeRecord>(edit);
  return record;
}

struct Replay {
  int status = -1;
  ReplayReport report;
  ChangeList replayed;
};

Replay replay(const std::string& folder, const std::string& changes, const std::string& def, const std::string& paths) {
  std::string lefs = " --lef " + check::platformLef("sg13g2_tech.lef") + " --lef " + check::platformLef("sg13g2_stdcell.lef");
  std::string common = check::engine() + " replay" + lefs + " --changes " + changes + " --policy " +
                       check::caseFile("replay_small/policy.txt") + " --paths " + paths;
  Replay result;
  result.status = check::run(common + " --stage cells --def " + def + " --report " + folder + "/cells.tsv --patch-def " +
                             folder + "/cells.def --guides " + folder + "/jumps.guide --replayed " + folder +
                             "/cells.changes > " + folder + "/cells.log 2>&1");
  if (result.status != 0) return result;
  result.status = check::run(common + " --stage wires --def " + folder + "/cells.def --rules " + check::sourceDir() +
                             "/rules/sg13g2.rules --cells " + folder + "/cells.tsv --cells-changes " + folder +
                             "/cells.changes --report " + folder + "/replay.tsv --patch-def " + folder +
                             "/replayed.def --replayed " + folder + "/replayed.changes > " + folder + "/wires.log 2>&1");
  if (result.status != 0) return result;
  result.report = readReplayReport(folder + "/replay.tsv");
  result.replayed = readChanges(folder + "/replayed.changes");
  return result;
}

std::string entryText(const ReplayReport& report, size_t index) {
  if (index >= report.entries.size()) return "missing";
  const ReplayEntry& entry = report.entries[index];
  return replayOutcomeName(entry.outcome) + " " + entry.object + " " + entry.reason + " " + entry.detail;
}

bool outcome(const Replay& result, size_t index, ReplayOutcome wanted, const std::string& reason,
             const std::string& fragment = "") {
  return index < result.report.entries.size() && result.report.entries[index].outcome == wanted &&
         result.report.entries[index].reason == reason &&
         result.report.entries[index].detail.find(fragment) != std::string::npos;
}

}  // namespace

int main() {
  std::string folder = check::scratch("replay_learned");
  std::string source = check::caseFile("replay_small/block.def");
  Layout start(source);

  // CHANGE LIST
  // A diode and a jump at ug, which the deck-free LEF model sees violating on nlong. A swap on nw that the router's
  // checker refused for its spacing to the wire of nx, 0.080 um above the box it flagged. A swap on nv that timing
  // took back, with the setup path to u2/A through nv at 0.060 ns.
  ChangeRecord diode;
  diode.kind = ChangeKind::Diode;
  diode.net = "nlong", diode.signature = start.of("nlong"), diode.gateInstance = "ug", diode.gatePin = "A";
  diode.gateMaster = "sg13g2_inv_1", diode.gateBox = start.pin("ug", "A");
  diode.diodeCell = "sg13g2_antennanp", diode.diodeInstance = "lihir_antenna_1_0", diode.at = {276480, 0};
  ChangeRecord jump = diode;
  jump.kind = ChangeKind::Jump;
  jump.fromLayer = "Metal3", jump.toLayer = "Metal4", jump.guides = {{100800, 7200, 136800, 11340}};
  LearnedEvidence spacing;
  spacing.rule = "Metal Spacing", spacing.layer = "Metal1", spacing.box = {71800, 5300, 72300, 5640};
  // A swap on nw that the checker refused for a marker of nw's own wire, which runs under the flagged box
  LearnedEvidence ownWire;
  ownWire.rule = "NS Metal", ownWire.layer = "Metal1", ownWire.box = {70500, 4900, 71000, 5100}, ownWire.own = true;
  LearnedEvidence path;
  path.side = "setup", path.endpoint = "u2/A", path.net = "nv", path.signature = start.of("nv");
  path.slack = 0.060, path.lost = 0.012;
  ChangeList list;
  list.design = "replay_small";
  list.records = {diode, jump, learned(ChangeKind::Refused, via(start, "nw", {72000, 5000}), spacing),
                  learned(ChangeKind::TakenBack, via(start, "nv", {62000, 5000}), path),
                  learned(ChangeKind::Refused, via(start, "nw", {72000, 5000}), ownWire)};
  std::string changes = folder + "/learned.changes";
  writeChanges(list, changes);
  std::string tight = folder + "/tight.paths", loose = folder + "/loose.paths";
  check::writeText(tight, "#lihir paths 1\nreserve\tsetup\t0.0000\nreserve\thold\t0.0000\n"
                          "path\tsetup\tcore\tu2/A\t0.0500\tnv\t0.0100\n");
  check::writeText(loose, "#lihir paths 1\nreserve\tsetup\t0.0000\nreserve\thold\t0.0000\n"
                          "path\tsetup\tcore\tu2/A\t0.2000\tnv\t0.0100\n");

  // SAME LAYOUT
  // Everything is where it was, so the edits apply and both learned records go on to the rounds.
  std::string same = folder + "/same";
  std::filesystem::create_directories(same);
  Replay result = replay(same, changes, source, tight);
  CHECK(result.status == 0 && result.report.entries.size() == 5, "the replay onto the start runs, see " + same);
  CHECK(outcome(result, 0, ReplayOutcome::Applied, ""), "the diode applies [" + entryText(result.report, 0) + "]");
  CHECK(outcome(result, 1, ReplayOutcome::Applied, ""), "the jump applies [" + entryText(result.report, 1) + "]");
  CHECK(outcome(result, 2, ReplayOutcome::Applied, "", "carried into the rounds"),
        "the refusal whose neighbour is still there is carried [" + entryText(result.report, 2) + "]");
  CHECK(outcome(result, 3, ReplayOutcome::Applied, "", "carried into the rounds"),
        "the take-back whose path is as tight as it was is carried [" + entryText(result.report, 3) + "]");
  CHECK(outcome(result, 4, ReplayOutcome::Applied, "", "carried into the rounds"),
        "the refusal for the net's own wire, which is still there, is carried [" + entryText(result.report, 4) + "]");
  int carried = 0;
  for (const ChangeRecord& record : result.replayed.records)
    carried += learnedKind(record.kind) && record.edit && record.evidence;
  CHECK(carried == 3, "the replayed list holds the three learned records with their evidence");

  // MOVED GATE AND MOVED NEIGHBOUR
  // ug moves to the next row and the wire of nx moves 1.08 um up, away from the flagged box, while the path to u2/A
  // gains slack. The diode and the jump are left to the rounds, and neither learned record is carried.
  std::string movedDef = folder + "/moved.def";
  std::string text = check::readText(source);
  std::string moved = replaceAll(replaceAll(text, "- ug sg13g2_inv_1 + PLACED ( 280320 0 ) N ;",
                                            "- ug sg13g2_inv_1 + PLACED ( 280320 3780 ) FS ;"),
                                 "Metal1 ( 71000 5720 ) ( 73000 5720 )", "Metal1 ( 71000 6800 ) ( 73000 6800 )");
  CHECK(moved != text && replaceAll(moved, "6800", "") != moved, "the moved layout differs from the start");
  check::writeText(movedDef, moved);
  std::string apart = folder + "/moved";
  std::filesystem::create_directories(apart);
  result = replay(apart, changes, movedDef, loose);
  CHECK(result.status == 0 && result.report.entries.size() == 5, "the replay onto the moved layout runs, see " + apart);
  CHECK(outcome(result, 0, ReplayOutcome::Dropped, "gate_moved", "gate pin ug/A lies at"),
        "the diode at the moved gate is dropped [" + entryText(result.report, 0) + "]");
  CHECK(outcome(result, 1, ReplayOutcome::Dropped, "gate_moved", "gate pin ug/A lies at"),
        "the jump at the moved gate is dropped [" + entryText(result.report, 1) + "]");
  CHECK(outcome(result, 2, ReplayOutcome::Dropped, "evidence_gone", "no shape of another net or obstruction on Metal1"),
        "the refusal whose neighbour moved away is not carried [" + entryText(result.report, 2) + "]");
  CHECK(outcome(result, 3, ReplayOutcome::Dropped, "evidence_gone", "has 0.2000 ns of slack against 0.0600 ns"),
        "the take-back whose path gained slack is not carried [" + entryText(result.report, 3) + "]");
  CHECK(outcome(result, 4, ReplayOutcome::Applied, "", "carried into the rounds"),
        "the refusal for nw's own wire, which did not move, is carried [" + entryText(result.report, 4) + "]");
  int learnedLeft = 0;
  for (const ChangeRecord& record : result.replayed.records) learnedLeft += learnedKind(record.kind);
  CHECK(learnedLeft == 1, "the replayed list holds only that learned record");
  std::string guides = check::readText(apart + "/jumps.guide");
  CHECK(guides.find("nlong") == std::string::npos, "no guide is written for the dropped jump");

  // The refused swap's own net in the flagged box is no neighbour, so the refusal is still not carried. nw's wire no
  // longer runs under the box of its own marker either.
  std::string ownDef = folder + "/own.def";
  std::string own = replaceAll(replaceAll(moved, "NEW Metal2 ( 72000 5000 ) ( 72000 7000 ) ;",
                                          "NEW Metal2 ( 72000 5000 ) ( 72000 7000 )\n      NEW Metal1 ( 72000 5000 ) ( 72000 5500 ) ;"),
                               "Metal1 ( 70000 5000 ) ( 72000 5000 ) Via1_XX", "Metal1 ( 71800 5000 ) ( 72000 5000 ) Via1_XX");
  CHECK(own != moved, "the layout with the own wire differs from the moved one");
  check::writeText(ownDef, own);
  std::string ownFolder = folder + "/own";
  std::filesystem::create_directories(ownFolder);
  result = replay(ownFolder, changes, ownDef, loose);
  CHECK(result.status == 0 && outcome(result, 2, ReplayOutcome::Dropped, "evidence_gone"),
        "a refusal whose box holds only its own net's wire is not carried [" + entryText(result.report, 2) + "]");
  CHECK(result.status == 0 && outcome(result, 4, ReplayOutcome::Dropped, "evidence_gone", "no shape of nw on Metal1"),
        "a refusal of the net's own wire, which moved away, is not carried [" + entryText(result.report, 4) + "]");

  // A taken-back record cannot be judged without the start's paths.
  std::string lefs = " --lef " + check::platformLef("sg13g2_tech.lef") + " --lef " + check::platformLef("sg13g2_stdcell.lef");
  int status = check::run(check::engine() + " replay" + lefs + " --changes " + changes + " --policy " +
                          check::caseFile("replay_small/policy.txt") + " --stage wires --def " + same +
                          "/cells.def --rules " + check::sourceDir() + "/rules/sg13g2.rules --cells " + same +
                          "/cells.tsv --cells-changes " + same + "/cells.changes --report " + folder +
                          "/nopaths.tsv --patch-def " + folder + "/nopaths.def --replayed " + folder +
                          "/nopaths.changes > " + folder + "/nopaths.log 2>&1");
  CHECK(status != 0 && check::readText(folder + "/nopaths.log").find("none were given") != std::string::npos,
        "without the start's paths the replay stops with the reason");
  return check::finish();
}
