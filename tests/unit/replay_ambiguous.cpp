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
  bool ambiguous(const std::string& net) const {
    int found = design.net(net);
    return found >= 0 && signatures.ambiguous[size_t(found)];
  }
};

ChangeRecord via(const Layout& layout, const std::string& net, Point at) {
  ChangeRecord record;
  record.kind = ChangeKind::Via;
  record.net = net, record.signature = layout.of(net), record.cutLayer = "Via1", record.at = at;
  record.oldVia = "Via1_XX", record.newVia = "Via1_DC1B";
  return record;
}

struct Replay {
  int status = -1;
  std::string output;
  ReplayReport report;
};

Replay replay(const std::string& folder, const std::string& changes, const std::string& def) {
  std::string lefs = " --lef " + check::platformLef("sg13g2_tech.lef") + " --lef " + check::platformLef("sg13g2_stdcell.lef");
  std::string common = check::engine() + " replay" + lefs + " --changes " + changes + " --policy " +
                       check::caseFile("replay_small/policy.txt");
  Replay result;
  result.status = check::run(common + " --stage cells --def " + def + " --report " + folder + "/cells.tsv --patch-def " +
                             folder + "/cells.def --guides " + folder + "/jumps.guide --replayed " + folder +
                             "/cells.changes > " + folder + "/cells.log 2>&1");
  result.output = check::readText(folder + "/cells.log");
  if (result.status != 0) return result;
  result.status = check::run(common + " --stage wires --def " + folder + "/cells.def --rules " + check::sourceDir() +
                             "/rules/sg13g2.rules --cells " + folder + "/cells.tsv --cells-changes " + folder +
                             "/cells.changes --report " + folder + "/replay.tsv --patch-def " + folder +
                             "/replayed.def --replayed " + folder + "/replayed.changes > " + folder + "/wires.log 2>&1");
  if (result.status == 0) result.report = readReplayReport(folder + "/replay.tsv");
  return result;
}

std::string entryText(const ReplayReport& report, size_t index) {
  if (index >= report.entries.size()) return "missing";
  const ReplayEntry& entry = report.entries[index];
  return replayOutcomeName(entry.outcome) + " " + entry.object + " " + entry.reason + " " + entry.detail;
}

}  // namespace

int main() {
  // TWO NETS OF ONE SIGNATURE
  // The generated inverters _1_ and _2_ drive each other, so the nets _11_ and _12_ are the same at every level of
  // refinement. data runs between the stable u_a and u_b.
  std::string folder = check::scratch("replay_ambiguous");
  std::string source = check::caseFile("replay_ambiguous/block.def");
  Layout start(source);
  CHECK(start.of("_11_") == start.of("_12_"), "_11_ and _12_ share their signature");
  CHECK(start.ambiguous("_11_") && start.ambiguous("_12_") && !start.ambiguous("data"),
        "both are recorded as ambiguous, and data is not");
  CHECK(start.of("data") != start.of("_11_"), "data has a signature of its own");

  ChangeList list;
  list.design = "replay_ambiguous";
  list.records = {via(start, "_11_", {62000, 5000}), via(start, "_12_", {82000, 5000}), via(start, "data", {102000, 5000})};
  writeChanges(list, folder + "/list.changes");

  // A new synthesis renumbers the inverters and their nets, so no name breaks the tie.
  std::string renamed = folder + "/renamed.def";
  check::writeText(renamed, replaceAll(replaceAll(replaceAll(replaceAll(check::readText(source), "_11_", "_31_"), "_12_",
                                                             "_32_"),
                                                  "_1_", "_7_"),
                                       "_2_", "_8_"));
  std::string apart = folder + "/renamed";
  std::filesystem::create_directories(apart);
  Replay result = replay(apart, folder + "/list.changes", renamed);
  CHECK(result.status == 0, "the replay onto the renamed block runs, see " + apart);
  if (result.status == 0) {
    CHECK(result.output.find("\t2 ambiguous\n") != std::string::npos, "the engine counts two ambiguous nets");
    for (size_t index : {0, 1}) {
      const ReplayEntry* entry = index < result.report.entries.size() ? &result.report.entries[index] : nullptr;
      CHECK(entry && entry->outcome == ReplayOutcome::Dropped && entry->reason == "ambiguous" &&
                entry->detail.find("matches 2 nets (_31_, _32_)") != std::string::npos,
            "the swap on " + std::string(index ? "_12_" : "_11_") + " is dropped as ambiguous [" +
                entryText(result.report, index) + "]");
    }
    CHECK(result.report.entries.size() == 3 && result.report.entries[2].outcome == ReplayOutcome::Applied &&
              result.report.entries[2].object == "data",
          "the swap on data applies [" + entryText(result.report, 2) + "]");
    Layout replayed(apart + "/replayed.def");
    int swapped = 0;
    for (const Net& net : replayed.design.nets)
      for (const ViaInstance& instance : net.vias) swapped += replayed.tech.vias[size_t(instance.via)].name == "Via1_DC1B";
    CHECK(swapped == 1, "only the swap on data is made (" + std::to_string(swapped) + " double cuts)");
  }

  // On the block as it was, the names break the tie and every swap applies.
  std::string named = folder + "/named";
  std::filesystem::create_directories(named);
  result = replay(named, folder + "/list.changes", source);
  CHECK(result.status == 0 && result.report.entries.size() == 3, "the replay onto the block itself runs");
  for (size_t index = 0; index < result.report.entries.size(); ++index)
    CHECK(result.report.entries[index].outcome == ReplayOutcome::Applied,
          "with its own names entry " + std::to_string(index) + " applies [" + entryText(result.report, index) + "]");
  return check::finish();
}
