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

struct Loaded {
  Technology tech;
  Design design;
  NetSignatures signatures;
  std::string of(const std::string& net) const {
    int index = design.net(net);
    return index < 0 ? "missing" : signatures.byNet[size_t(index)];
  }
};

void load(const std::string& def, Loaded& loaded) {
  readLef(check::platformLef("sg13g2_tech.lef"), loaded.tech);
  readLef(check::platformLef("sg13g2_stdcell.lef"), loaded.tech);
  readDef(def, loaded.tech, loaded.design);
  loaded.signatures = computeSignatures(loaded.tech, loaded.design);
}

bool sameRecord(const ChangeRecord& a, const ChangeRecord& b) {
  return a.kind == b.kind && a.net == b.net && a.signature == b.signature && a.gateInstance == b.gateInstance &&
         a.gatePin == b.gatePin && a.diodeCell == b.diodeCell && a.diodeInstance == b.diodeInstance && a.at == b.at &&
         a.orient == b.orient && a.replacedFillers == b.replacedFillers && a.fromLayer == b.fromLayer &&
         a.toLayer == b.toLayer && a.guides == b.guides && a.cutLayer == b.cutLayer && a.oldVia == b.oldVia &&
         a.newVia == b.newVia && a.fillerInstance == b.fillerInstance && a.fillerCell == b.fillerCell &&
         a.decapCell == b.decapCell && a.decapInstance == b.decapInstance && a.layer == b.layer &&
         a.window == b.window && a.digest == b.digest && a.shapes == b.shapes && a.pins == b.pins &&
         a.routing == b.routing && a.gateMaster == b.gateMaster && a.gateBox == b.gateBox && a.joins == b.joins;
}

}  // namespace

int main() {
  std::string folder = check::scratch("core_changes");

  // FNV-1A
  // Published 64-bit FNV-1a values: "" gives cbf29ce484222325, "a" gives af63dc4c8601ec8c
  CHECK(fnv1aHex("") == "cbf29ce484222325", "FNV-1a of the empty string");
  CHECK(fnv1aHex("a") == "af63dc4c8601ec8c", "FNV-1a of \"a\"");

  // GENERATED NAMES
  CHECK(isGeneratedInstanceName("_04512_"), "_04512_ is generated");
  CHECK(!isGeneratedInstanceName("u_sched"), "u_sched is stable");

  // CHANGE LIST ROUND TRIP
  ChangeList list;
  list.design = "unit_core";
  list.units = 1000;
  ChangeRecord diode;
  diode.kind = ChangeKind::Diode;
  diode.net = "n1", diode.signature = "0123456789abcdef", diode.gateInstance = "u2", diode.gatePin = "A";
  diode.diodeCell = "sg13g2_antennanp", diode.diodeInstance = "ANTENNA_1", diode.at = {2880, 0};
  diode.orient = Orient::FS, diode.replacedFillers = {"f1", "f2"};
  diode.gateMaster = "sg13g2_inv_1", diode.gateBox = Rect{4900, 400, 5100, 1900};
  ChangeRecord jump;
  jump.kind = ChangeKind::Jump;
  jump.net = "n1", jump.signature = "fedcba9876543210", jump.gateInstance = "u2", jump.gatePin = "A";
  jump.fromLayer = "Metal2", jump.toLayer = "Metal3", jump.guides = {{1000, 2000, 3000, 4000}, {3000, 2000, 3500, 9000}};
  ChangeRecord via;
  via.kind = ChangeKind::Via;
  via.net = "n1", via.signature = "0000000000000001", via.cutLayer = "Via1", via.at = {5270, 1685};
  via.oldVia = "Via1_XX", via.newVia = "Via1_DC1B", via.joins = "sg13g2_inv_1/Y;wire";
  ChangeRecord decap;
  decap.kind = ChangeKind::Decap;
  decap.fillerInstance = "f3", decap.fillerCell = "sg13g2_fill_1", decap.decapCell = "sg13g2_decap_4";
  decap.decapInstance = "DECAP_1", decap.at = {6240, 0}, decap.orient = Orient::N;
  ChangeRecord fill;
  fill.kind = ChangeKind::Fill;
  fill.layer = "Metal2", fill.window = {0, 0, 200000, 200000}, fill.digest = "00000000deadbeef";
  fill.shapes = {{1000, 1000, 3000, 6000}, {4000, 1000, 6000, 6000}};
  ChangeRecord wiring;
  wiring.kind = ChangeKind::Wiring;
  wiring.net = "n1", wiring.signature = "fedcba9876543210", wiring.pins = "00000000cafef00d";
  wiring.routing = "+ ROUTED Metal2 ( 1500 2000 ) ( * 3800 ) Via2_XX NEW Metal3 ( 1500 3800 ) ( 3200 * )";
  list.records = {diode, jump, via, decap, fill, wiring};
  std::string first = folder + "/first.changes";
  writeChanges(list, first);
  std::string text = check::readText(first);
  CHECK(text.rfind("#lihir changes 3\n", 0) == 0, "the change list starts with its header");
  CHECK(text.find("\ndesign\tunit_core\n") != std::string::npos && text.find("\nunits\t1000\n") != std::string::npos,
        "design and units lines");
  CHECK(text.find("\nvia\tn1\t0000000000000001\tVia1\t5.270\t1.685\tVia1_XX\tVia1_DC1B\tsg13g2_inv_1/Y;wire\n") !=
            std::string::npos,
        "the via record as the data formats note gives it");
  CHECK(text.find("\nfill\tMetal2\t0.000,0.000,200.000,200.000\t00000000deadbeef\t2\t") != std::string::npos,
        "the fill record gives window, digest and count");
  CHECK(text.find("\tf1,f2\tsg13g2_inv_1\t4.900,0.400,5.100,1.900\n") != std::string::npos,
        "the diode's replaced fillers, comma-separated, then the gate's master and pin extent");
  CHECK(text.find("\tMetal2\tMetal3\t1.000,2.000,3.000,4.000;3.000,2.000,3.500,9.000\t-\t-\n") != std::string::npos,
        "a jump whose gate is not known gives - for its master and extent");
  CHECK(text.find("\nwiring\tn1\tfedcba9876543210\t00000000cafef00d\t+ ROUTED Metal2 ( 1500 2000 ) ( * 3800 ) Via2_XX "
                  "NEW Metal3 ( 1500 3800 ) ( 3200 * )\n") != std::string::npos,
        "the wiring record keeps the routing options on one line");
  ChangeList back = readChanges(first);
  CHECK(back.design == "unit_core" && back.units == 1000 && back.records.size() == 6, "six records read back");
  for (size_t i = 0; i < std::min<size_t>(6, back.records.size()); ++i)
    CHECK(sameRecord(back.records[i], list.records[i]), "record " + changeKindName(list.records[i].kind) + " reads back equal");
  writeChanges(back, folder + "/second.changes");
  CHECK(check::readText(folder + "/second.changes") == text, "written again byte for byte");
  ChangeList odd = list;
  odd.records[3].at = {6240, 1};
  writeChanges(odd, folder + "/third.changes");
  CHECK(readChanges(folder + "/third.changes").records[3].at == (Point{6240, 1}), "one database unit survives");

  // LEARNED RECORDS
  ChangeList learned = list;
  ChangeRecord taken;
  taken.kind = ChangeKind::TakenBack;
  taken.evidence = LearnedEvidence{"setup", "u3/D", "n2", "00000000000000aa", 0.1234, 0.0312, "", "", {}};
  taken.edit = std::make_shared<ChangeRecord>(via);
  ChangeRecord refused;
  refused.kind = ChangeKind::Refused;
  refused.evidence = LearnedEvidence{"", "", "", "", 0, 0, "Metal Spacing", "Metal2", {5100, 1500, 5300, 1900}, true};
  refused.edit = std::make_shared<ChangeRecord>(fill);
  learned.records = {taken, refused};
  writeChanges(learned, folder + "/learned.changes");
  std::string learnedText = check::readText(folder + "/learned.changes");
  CHECK(learnedText.find("\ntaken_back\tsetup\tu3/D\t0.1234\t0.0312\tn2\t00000000000000aa\tvia\tn1\t") !=
            std::string::npos,
        "a taken-back record gives its path, slack, loss and net, then the edit");
  CHECK(learnedText.find("\nrefused\tMetal Spacing\tMetal2\t5.100,1.500,5.300,1.900\town\tfill\tMetal2\t") !=
            std::string::npos,
        "a refused record gives the rule, layer, box and whose net was flagged, then the edit");
  ChangeList learnedBack = readChanges(folder + "/learned.changes");
  CHECK(learnedBack.records.size() == 2 && learnedBack.records[0].edit && learnedBack.records[1].edit &&
            sameRecord(*learnedBack.records[0].edit, via) && sameRecord(*learnedBack.records[1].edit, fill) &&
            learnedBack.records[0].net == "n1" && learnedBack.records[0].evidence->endpoint == "u3/D" &&
            learnedBack.records[1].evidence->box == (Rect{5100, 1500, 5300, 1900}) && learnedBack.records[1].evidence->own,
        "learned records read back with their evidence and edits");
  check::writeText(folder + "/learned_short.changes",
                   replaceAll(learnedText, "\tVia1_DC1B\tsg13g2_inv_1/Y;wire\n", "\tVia1_DC1B\n"));
  check::throws([&] { readChanges(folder + "/learned_short.changes"); }, "a learned record with a short edit is refused",
                {"taken_back of a via takes 15 fields, found 14"}, HERE);
  check::writeText(folder + "/learned_v2.changes", replaceAll(learnedText, "#lihir changes 3\n", "#lihir changes 2\n"));
  check::throws([&] { readChanges(folder + "/learned_v2.changes"); }, "a learned record in version 2 is refused",
                {"unknown record 'taken_back'"}, HERE);

  // Lists of versions 1 and 2 are read, without the fields that version 3 added. Version 1 has no wiring records.
  std::string second = replaceAll(replaceAll(replaceAll(replaceAll(text, "#lihir changes 3\n", "#lihir changes 2\n"),
                                                        "\tsg13g2_inv_1/Y;wire\n", "\n"),
                                             "\tsg13g2_inv_1\t4.900,0.400,5.100,1.900\n", "\n"),
                                  "\t-\t-\n", "\n");
  check::writeText(folder + "/second.v2.changes", second);
  ChangeList fromSecond = readChanges(folder + "/second.v2.changes");
  CHECK(fromSecond.version == 2 && fromSecond.records.size() == 6 && fromSecond.records[0].gateMaster.empty() &&
            !fromSecond.records[0].gateBox && fromSecond.records[2].joins.empty(),
        "a list of version 2 is read, and its records do not know their gate or joins");
  check::writeText(folder + "/second.v2.long.changes", replaceAll(second, "\tVia1_DC1B\n", "\tVia1_DC1B\tx;wire\n"));
  check::throws([&] { readChanges(folder + "/second.v2.long.changes"); },
                "a via record of version 2 with the field of version 3 is refused", {"via takes 7 fields, found 8"}, HERE);
  std::string older = replaceAll(second, "#lihir changes 2\n", "#lihir changes 1\n");
  check::writeText(folder + "/older.changes", older.substr(0, older.find("\nwiring\t") + 1));
  CHECK(readChanges(folder + "/older.changes").records.size() == 5, "a list of version 1 is read");
  check::writeText(folder + "/older_wiring.changes", older);
  check::throws([&] { readChanges(folder + "/older_wiring.changes"); }, "a wiring record in version 1 is refused",
                {"unknown record 'wiring'"}, HERE);

  // SIGNATURES AGAINST RENUMBERING
  std::string source = check::caseFile("unit_core/block.def");
  std::string original = check::readText(source);
  std::string renumbered = folder + "/renumbered.def";
  check::writeText(renumbered, replaceAll(replaceAll(original, "_0101_", "_0777_"), "_0050_", "_0919_"));
  std::string moved = folder + "/stable_changed.def";
  check::writeText(moved, replaceAll(original, "u3", "u9"));
  Loaded base, renamed, changed;
  load(source, base);
  load(renumbered, renamed);
  load(moved, changed);
  for (std::string net : {"n1", "n2", "n4", "_0050_"}) {
    std::string signature = base.of(net);
    CHECK(signature.size() == 16 && signature.find_first_not_of("0123456789abcdef") == std::string::npos,
          net + " has a 16-digit hexadecimal signature");
  }
  CHECK(base.of("n1") != base.of("n2") && base.of("n1") != base.of("n4"), "different nets, different signatures");
  // u2 -> _0050_ -> _0101_ -> n2 -> u3 is a chain through one generated inverter. Both of its nets reach u2 and u3,
  // and only the side on which _0101_ sees each of them tells the input net from the output net.
  CHECK(base.of("n2") != base.of("_0050_"), "the nets at the input and the output of the generated inverter differ");
  CHECK(renamed.of("n1") == base.of("n1"), "n1 keeps its signature when generated names are renumbered");
  CHECK(renamed.of("n2") == base.of("n2"), "n2 (on _0101_ Y) keeps its signature when _0101_ becomes _0777_");
  CHECK(renamed.of("_0919_") == base.of("_0050_"), "_0050_ renamed _0919_ keeps its signature");
  CHECK(changed.of("n2") != base.of("n2"), "n2 changes its signature when its stable pin u3/A becomes u9/A");
  CHECK(changed.of("_0050_") != base.of("_0050_"),
        "_0050_ changes its signature when the stable instance one level out (u3) is renamed");
  CHECK(changed.of("n1") == base.of("n1"), "n1, which does not reach u3, keeps its signature");
  CHECK(base.signatures.byNet[size_t(base.design.net("VDD"))].empty(), "supply nets have no signature");

  // REPLAY MATCHING BY SIGNATURE
  ChangeList replay;
  replay.design = "unit_core";
  ChangeRecord onN1 = via;
  onN1.signature = base.of("n1");
  ChangeRecord onN2 = diode;
  onN2.net = "n2", onN2.signature = base.of("n2"), onN2.gateInstance = "u3", onN2.diodeInstance = "ANTENNA_9";
  onN2.gateBox.reset();
  ChangeRecord onGenerated = via;
  onGenerated.net = "_0050_", onGenerated.signature = base.of("_0050_"), onGenerated.at = {5770, 2800};
  replay.records = {onN1, onN2, onGenerated};
  std::vector<ReplayMatch> matches = matchChanges(replay, renamed.tech, renamed.design, renamed.signatures);
  CHECK(matches.size() == 3, "one match for each record");
  if (matches.size() == 3) {
    CHECK(matches[0].outcome == ReplayOutcome::Applied && matches[0].net == "n1", "a record on n1 finds n1");
    CHECK(matches[1].outcome == ReplayOutcome::Applied && matches[1].net == "n2", "a record on n2 finds n2");
    CHECK(matches[2].outcome == ReplayOutcome::Applied && matches[2].net == "_0919_",
          "a record on _0050_ finds it renamed _0919_ by its signature, and renaming alone changes nothing");
  }
  matches = matchChanges(replay, changed.tech, changed.design, changed.signatures);
  CHECK(matches.size() == 3 && matches[1].outcome == ReplayOutcome::Dropped && !matches[1].reason.empty(),
        "a record whose signature matches no net is dropped with a reason, although its name is there");
  return check::finish();
}
