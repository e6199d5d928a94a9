#include "check.h"
#include "core/changes.h"
#include "core/model.h"

using namespace lihir;

namespace {

struct Replay {
  int status = -1;
  ReplayReport report;
};

// The cells stage of a replay, with or without the gates inside the block
Replay cells(const std::string& folder, const std::string& changes, const std::string& gates) {
  std::string lefs = " --lef " + check::platformLef("sg13g2_tech.lef") + " --lef " +
                     check::platformLef("sg13g2_stdcell.lef") + " --lef " + check::caseFile("antenna_deck_unit/macro.lef");
  Replay result;
  result.status = check::run(check::engine() + " replay" + lefs + " --changes " + changes + " --policy " +
                             check::caseFile("replay_small/policy.txt") + (gates.empty() ? "" : " --gates " + gates) +
                             " --stage cells --def " + check::caseFile("antenna_deck_unit/layout.def") + " --report " +
                             folder + "/cells.tsv --patch-def " + folder + "/cells.def --guides " + folder +
                             "/jumps.guide --replayed " + folder + "/cells.changes > " + folder + "/cells.log 2>&1");
  if (result.status == 0) result.report = readReplayReport(folder + "/cells.tsv");
  return result;
}

std::string entryText(const ReplayReport& report) {
  if (report.entries.empty()) return "missing";
  const ReplayEntry& entry = report.entries[0];
  return replayOutcomeName(entry.outcome) + " " + entry.object + " " + entry.reason + " " + entry.detail;
}

}  // namespace

int main() {
  // A JUMP FOR THE DECK'S MODEL
  // n_in runs 500 um on Metal3 into the block input IN, whose LEF gives no gate area, so only the model of the kit's
  // deck, with the gates behind IN from the table, sees the net violate. A jump made for it stands where a run
  // would judge it so.
  std::string folder = check::scratch("replay_deck");
  Technology tech;
  Design design;
  readLef(check::platformLef("sg13g2_tech.lef"), tech);
  readLef(check::platformLef("sg13g2_stdcell.lef"), tech);
  readLef(check::caseFile("antenna_deck_unit/macro.lef"), tech);
  readDef(check::caseFile("antenna_deck_unit/layout.def"), tech, design);
  NetSignatures signatures = computeSignatures(tech, design);
  int net = design.net("n_in");
  CHECK(net >= 0, "the case has n_in");
  if (net < 0) return check::finish();

  ChangeRecord jump;
  jump.kind = ChangeKind::Jump;
  jump.net = "n_in", jump.signature = signatures.byNet[size_t(net)], jump.gateInstance = "blk", jump.gatePin = "IN";
  jump.gateMaster = "deck_block", jump.gateBox = pinExtent(tech, design.components[size_t(design.component("blk"))], "IN");
  jump.fromLayer = "Metal3", jump.toLayer = "Metal4", jump.guides = {{300000, 39000, 330000, 41000}};
  ChangeList list;
  list.design = "antenna_deck_unit";
  list.records = {jump};
  writeChanges(list, folder + "/jump.changes");

  std::string deck = folder + "/deck", lef = folder + "/lef";
  std::filesystem::create_directories(deck);
  std::filesystem::create_directories(lef);
  Replay withDeck = cells(deck, folder + "/jump.changes", check::caseFile("antenna_deck_unit/gates.tsv"));
  CHECK(withDeck.status == 0 && withDeck.report.entries.size() == 1 &&
            withDeck.report.entries[0].outcome == ReplayOutcome::Applied,
        "with the deck's model the jump applies [" + entryText(withDeck.report) + "]");
  CHECK(withDeck.status == 0 && check::readText(deck + "/jumps.guide").rfind("n_in\n(\n", 0) == 0,
        "n_in is guided for its reroute");

  // With the LEF's model alone the same jump no longer violates.
  Replay lefOnly = cells(lef, folder + "/jump.changes", "");
  CHECK(lefOnly.status == 0 && lefOnly.report.entries.size() == 1 &&
            lefOnly.report.entries[0].outcome == ReplayOutcome::Dropped &&
            lefOnly.report.entries[0].reason == "no_violation" &&
            lefOnly.report.entries[0].detail.find("the deck's model was not given") != std::string::npos,
        "with the LEF's model alone it is dropped as no longer violating [" + entryText(lefOnly.report) + "]");
  return check::finish();
}
