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
  std::string routing(const std::string& net) const {
    int found = design.net(net);
    return found < 0 ? "missing" : netRouting(design, found);
  }
};

const std::string startWiring =
    "      + ROUTED Metal1 ( 280790 1685 ) Via1_XX\n"
    "      NEW Metal2 ( 280790 1685 ) ( 280790 9450 ) Via2_XX\n"
    "      NEW Metal3 ( 280790 9450 ) ( 500 9450 ) ;";

// The jump of the finished layout: Metal3 hops over 100 um to 140 um on Metal5, and its first Via3 is double
const std::string finishedWiring =
    "      + ROUTED Metal1 ( 280790 1685 ) Via1_XX\n"
    "      NEW Metal2 ( 280790 1685 ) ( * 9450 ) Via2_XX\n"
    "      NEW Metal3 ( 280790 9450 ) ( 140000 * ) Via3_DC1R\n"
    "      NEW Metal4 ( 140000 9450 ) Via4_XX\n"
    "      NEW Metal5 ( 140000 9450 ) ( 100000 * ) Via4_XX\n"
    "      NEW Metal4 ( 100000 9450 ) Via3_XX\n"
    "      NEW Metal3 ( 100000 9450 ) ( 500 * ) ;";

std::string reportLine(const ReplayReport& report, size_t index) {
  if (index >= report.entries.size()) return "missing";
  const ReplayEntry& entry = report.entries[index];
  return replayOutcomeName(entry.outcome) + " " + entry.object + " " + entry.reason + " " + entry.detail;
}

struct Stage {
  int status = -1;
  std::string output;
  ReplayReport report;
};

// The cells stage of a replay of the list onto the layout, in its own folder
Stage cells(const std::string& folder, const std::string& changes, const std::string& def) {
  std::string lefs = " --lef " + check::platformLef("sg13g2_tech.lef") + " --lef " + check::platformLef("sg13g2_stdcell.lef");
  Stage stage;
  stage.status = check::run(check::engine() + " replay" + lefs + " --changes " + changes + " --policy " +
                            check::caseFile("replay_small/policy.txt") + " --stage cells --def " + def + " --report " +
                            folder + "/cells.tsv --patch-def " + folder + "/cells.def --guides " + folder +
                            "/jumps.guide --replayed " + folder + "/cells.changes > " + folder + "/cells.log 2>&1");
  stage.output = check::readText(folder + "/cells.log");
  if (stage.status == 0) stage.report = readReplayReport(folder + "/cells.tsv");
  return stage;
}

}  // namespace

int main() {
  std::string folder = check::scratch("replay_wiring");
  std::string start = check::caseFile("replay_small/block.def");
  std::string lefs = " --lef " + check::platformLef("sg13g2_tech.lef") + " --lef " + check::platformLef("sg13g2_stdcell.lef");
  std::string text = check::readText(start);
  CHECK(text.find(startWiring) != std::string::npos, "the case holds the start wiring of nlong");
  std::string finished = folder + "/finished.def";
  check::writeText(finished, replaceAll(text, startWiring, finishedWiring));
  Layout before(start);

  // FINISHED LIST
  ChangeRecord jump;
  jump.kind = ChangeKind::Jump;
  jump.net = "nlong", jump.signature = before.of("nlong"), jump.gateInstance = "ug", jump.gatePin = "A";
  jump.fromLayer = "Metal3", jump.toLayer = "Metal5", jump.guides = {{100800, 7200, 136800, 11340}};
  ChangeRecord swap;
  swap.kind = ChangeKind::Via;
  swap.net = "nlong", swap.signature = before.of("nlong"), swap.cutLayer = "Via3", swap.at = {140000, 9450};
  swap.oldVia = "Via3_XX", swap.newVia = "Via3_DC1R";
  ChangeList list;
  list.design = "replay_small";
  list.units = 1000;
  list.records = {jump, swap};
  writeChanges(list, folder + "/finished.changes");

  // RECORDING
  int recorded = check::run(check::engine() + " wiring" + lefs + " --def " + finished + " --changes " + folder +
                            "/finished.changes --out " + folder + "/recorded.changes > " + folder + "/wiring.log 2>&1");
  CHECK(recorded == 0, "the wiring is recorded, see " + folder + "/wiring.log");
  if (recorded != 0) return check::finish();
  ChangeList withWiring = readChanges(folder + "/recorded.changes");
  const ChangeRecord* wiring = nullptr;
  for (const ChangeRecord& record : withWiring.records)
    if (record.kind == ChangeKind::Wiring) wiring = &record;
  CHECK(withWiring.records.size() == 3 && wiring && wiring->net == "nlong" && wiring->signature == jump.signature,
        "one wiring record for the jumped net, with its jump's signature");
  if (!wiring) return check::finish();
  Layout done(finished);
  CHECK(wiring->pins == pinDigest(before.tech, before.design, before.design.net("nlong")),
        "the pin digest of the finished net equals the start's");
  CHECK(wiring->routing == replaceAll(done.routing("nlong"), "Via3_DC1R", "Via3_XX"),
        "the recorded wiring is the finished one with its swap undone");

  // APPLIED AS RECORDED
  std::string applied = folder + "/applied";
  std::filesystem::create_directories(applied);
  Stage stage = cells(applied, folder + "/recorded.changes", start);
  CHECK(stage.status == 0, "the cells stage runs, see " + applied + "/cells.log");
  if (stage.status == 0) {
    CHECK(stage.report.entries.size() == 3 && stage.report.entries[0].outcome == ReplayOutcome::Applied &&
              stage.report.entries[2].outcome == ReplayOutcome::Applied && stage.report.entries[2].object == "nlong",
          "the jump and its wiring are applied [" + reportLine(stage.report, 2) + "]");
    CHECK(stage.report.entries.size() == 3 && stage.report.entries[1].outcome == ReplayOutcome::Pending,
          "the swap waits for the second stage");
    CHECK(stage.output.find("wired\tnlong\n") != std::string::npos, "the engine names nlong as wired");
    CHECK(check::readText(applied + "/jumps.guide").find("nlong") == std::string::npos, "nlong gets no guides");
    Layout patched(applied + "/cells.def");
    CHECK(patched.routing("nlong") == wiring->routing, "the patched layout draws nlong as recorded");
    CHECK(patched.routing("nz") == before.routing("nz") && patched.of("nlong") == before.of("nlong"),
          "the other nets and the pins of nlong stay as they were");

    // The second stage swaps the via on the recorded wiring, which gives the finished net.
    int wires = check::run(check::engine() + " replay" + lefs + " --changes " + folder + "/recorded.changes --policy " +
                           check::caseFile("replay_small/policy.txt") + " --stage wires --def " + applied +
                           "/cells.def --rules " + check::sourceDir() + "/rules/sg13g2.rules --cells " + applied +
                           "/cells.tsv --cells-changes " + applied + "/cells.changes --report " + applied +
                           "/replay.tsv --patch-def " + applied + "/replayed.def --replayed " + applied +
                           "/replayed.changes > " + applied + "/wires.log 2>&1");
    CHECK(wires == 0, "the wires stage runs, see " + applied + "/wires.log");
    if (wires == 0) {
      Layout replayed(applied + "/replayed.def");
      CHECK(replayed.routing("nlong") == done.routing("nlong"), "the replayed nlong equals the finished one");
      ReplayReport report = readReplayReport(applied + "/replay.tsv");
      CHECK(report.entries.size() == 3 && report.entries[1].outcome == ReplayOutcome::Applied,
            "the swap on the recorded wiring is applied [" + reportLine(report, 1) + "]");
    }
  }

  // FALLBACK
  // The block pin of nlong moved by 0.1 um, still on the wire's end, so the net is routed again on its guides.
  std::string moved = folder + "/moved";
  std::filesystem::create_directories(moved);
  check::writeText(moved + "/start.def", replaceAll(text, "+ PLACED ( 500 9450 ) N ;", "+ PLACED ( 600 9450 ) N ;"));
  stage = cells(moved, folder + "/recorded.changes", moved + "/start.def");
  CHECK(stage.status == 0, "the cells stage runs on the moved pin, see " + moved + "/cells.log");
  if (stage.status == 0) {
    CHECK(stage.report.entries.size() == 3 && stage.report.entries[2].outcome == ReplayOutcome::Adapted &&
              stage.report.entries[2].reason == "rerouted" &&
              stage.report.entries[2].detail == "routed again on its guides, the pins of nlong moved",
          "a wiring whose pins moved falls back to the guides [" + reportLine(stage.report, 2) + "]");
    CHECK(stage.output.find("wired\t") == std::string::npos, "no net is wired");
    CHECK(check::readText(moved + "/jumps.guide").rfind("nlong\n(\n", 0) == 0, "nlong is guided");
    Layout patched(moved + "/cells.def");
    CHECK(patched.routing("nlong") == before.routing("nlong"), "nlong keeps its wiring until the reroute");
  }

  // A Metal5 hop at the height of nz does not keep its space.
  ChangeList crossing = withWiring;
  for (ChangeRecord& record : crossing.records)
    if (record.kind == ChangeKind::Wiring)
      record.routing = replaceAll(record.routing, "Metal4 ( 140000 9450 ) Via4_XX NEW Metal5 ( 140000 9450 ) ( 100000 * ) "
                                                  "Via4_XX NEW Metal4 ( 100000 9450 ) Via3_XX",
                                  "Metal4 ( 140000 9450 ) ( * 6000 ) Via4_XX NEW Metal5 ( 140000 6000 ) ( 100000 * ) "
                                  "Via4_XX NEW Metal4 ( 100000 6000 ) ( * 9450 ) Via3_XX");
  writeChanges(crossing, folder + "/crossing.changes");
  std::string near = folder + "/crossing";
  std::filesystem::create_directories(near);
  stage = cells(near, folder + "/crossing.changes", start);
  CHECK(stage.status == 0, "the cells stage runs on the crossing wiring, see " + near + "/cells.log");
  if (stage.status == 0)
    CHECK(stage.report.entries.size() == 3 && stage.report.entries[2].outcome == ReplayOutcome::Adapted &&
              stage.report.entries[2].reason == "rerouted" &&
              stage.report.entries[2].detail.find("routed again on its guides, its wiring comes 0.000 um from nz on "
                                                  "Metal5") == 0,
          "a wiring across another net falls back to the guides [" + reportLine(stage.report, 2) + "]");

  // A via that neither the LEF, the layout nor the list defines
  ChangeList unknown = withWiring;
  for (ChangeRecord& record : unknown.records)
    if (record.kind == ChangeKind::Wiring) record.routing = replaceAll(record.routing, "Via3_XX", "Via3_NONE");
  writeChanges(unknown, folder + "/unknown.changes");
  std::string undefined = folder + "/undefined";
  std::filesystem::create_directories(undefined);
  stage = cells(undefined, folder + "/unknown.changes", start);
  CHECK(stage.status == 0 && stage.report.entries.size() == 3 &&
            stage.report.entries[2].outcome == ReplayOutcome::Adapted &&
            stage.report.entries[2].reason == "rerouted" &&
            stage.report.entries[2].detail.find("its wiring cannot be read") != std::string::npos &&
            stage.report.entries[2].detail.find("Via3_NONE") != std::string::npos,
        "a wiring with an unknown via falls back to the guides [" + reportLine(stage.report, 2) + "]");

  // A via that only the finished layout defines goes along in a viadef record, and the replay defines it.
  std::string defined = folder + "/defined";
  std::filesystem::create_directories(defined);
  std::string withVia = replaceAll(replaceAll(text, startWiring, finishedWiring), "NEW Metal4 ( 100000 9450 ) Via3_XX",
                                   "NEW Metal4 ( 100000 9450 ) Via3_LONG");
  withVia = replaceAll(withVia, "COMPONENTS 24 ;",
                       "VIAS 1 ;\n    - Via3_LONG\n      + RECT Metal3 ( -145 -105 ) ( 445 105 )\n"
                       "      + RECT Via3 ( -95 -95 ) ( 95 95 )\n      + RECT Metal4 ( -145 -100 ) ( 145 100 ) ;\n"
                       "END VIAS\nCOMPONENTS 24 ;");
  check::writeText(defined + "/finished.def", withVia);
  recorded = check::run(check::engine() + " wiring" + lefs + " --def " + defined + "/finished.def --changes " + folder +
                        "/finished.changes --out " + defined + "/recorded.changes > " + defined + "/wiring.log 2>&1");
  ChangeList carried = recorded == 0 ? readChanges(defined + "/recorded.changes") : ChangeList();
  CHECK(carried.viaDefs.size() == 1 && carried.viaDefs[0].name == "Via3_LONG" && carried.viaDefs[0].shapes.size() == 3,
        "the wiring's own via is carried in a viadef record");
  stage = cells(defined, defined + "/recorded.changes", start);
  CHECK(stage.status == 0 && stage.report.entries.size() == 3 &&
            stage.report.entries[2].outcome == ReplayOutcome::Applied,
        "the wiring with its own via is applied [" + reportLine(stage.report, 2) + "]");
  if (stage.status == 0) {
    std::string patched = check::readText(defined + "/cells.def");
    CHECK(patched.find("VIAS 1 ;\n    - Via3_LONG\n      + RECT Metal3 ( -145 -105 ) ( 445 105 )") != std::string::npos,
          "the replayed layout defines the via in a VIAS section of its own");
    Layout replayed(defined + "/cells.def");
    std::string drawn = replaceAll(Layout(defined + "/finished.def").routing("nlong"), "Via3_DC1R", "Via3_XX");
    CHECK(replayed.routing("nlong") == drawn && drawn.find("Via3_LONG") != std::string::npos,
          "nlong is drawn with the carried via");
  }

  // A wiring without a jump that stands is dropped.
  ChangeList alone = withWiring;
  alone.records.erase(alone.records.begin());
  writeChanges(alone, folder + "/alone.changes");
  std::string lone = folder + "/alone";
  std::filesystem::create_directories(lone);
  stage = cells(lone, folder + "/alone.changes", start);
  CHECK(stage.status == 0 && stage.report.entries.size() == 2 &&
            stage.report.entries[1].outcome == ReplayOutcome::Dropped &&
            stage.report.entries[1].reason == "no_jump" &&
            stage.report.entries[1].detail == "no jump or diode of nlong is replayed",
        "a wiring without its jump is dropped [" + reportLine(stage.report, 1) + "]");
  return check::finish();
}
