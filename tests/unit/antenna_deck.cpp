#include <algorithm>
#include <regex>

#include "antenna/antenna.h"
#include "check.h"
#include "core/model.h"

using namespace lihir;

namespace {

struct Block {
  Technology tech;
  Design design;
  GateTable gates;
};

void load(Block& block) {
  readLef(check::platformLef("sg13g2_tech.lef"), block.tech);
  readLef(check::platformLef("sg13g2_stdcell.lef"), block.tech);
  readLef(check::caseFile("antenna_deck_unit/macro.lef"), block.tech);
  readDef(check::caseFile("antenna_deck_unit/layout.def"), block.tech, block.design);
  block.gates = readGateTable(check::caseFile("antenna_deck_unit/gates.tsv"), block.tech);
}

int stepIndex(const Technology& tech, const std::string& layer) {
  std::vector<int> steps = deckSteps(tech);
  return int(std::find(steps.begin(), steps.end(), tech.layer(layer)) - steps.begin());
}

// A diode cell's diffusion on the net, joined through a Metal2 box
NetGeometry withDiode(const Technology& tech, NetGeometry geometry, const Rect& metal2) {
  AntennaTerminal diode;
  diode.pin = "A";
  diode.diffArea = 2.0154;
  diode.shapes.push_back({tech.layer("Metal2"), metal2});
  geometry.terminals.push_back(diode);
  return geometry;
}

std::string tableWith(const std::string& extra) {
  return "#lihir gates 1\nrule\tAnt.a\t200\nrule\tAnt.b\t200\nrule\tAnt.c\t20\nrule\tAnt.d\t20\nrule\tprotection\t0.16\n"
         "master\tdeck_block\t-\n" + extra;
}

struct DeckMarkers {
  std::vector<std::pair<std::string, std::string>> markers;  // rule, polygon text
  std::map<std::string, std::vector<std::string>> values;    // rule and polygon to the item's values, sorted
};

// Markers of the deck's report database, by rule and polygon
DeckMarkers readDeck(const std::string& path) {
  DeckMarkers result;
  std::string text = check::readText(path);
  std::regex item("<item>[\\s\\S]*?<category>'?([^<']*)'?</category>[\\s\\S]*?<values>([\\s\\S]*?)</values>");
  std::regex polygon("<value>polygon: \\(([^)]*)\\)</value>");
  for (auto at = std::sregex_iterator(text.begin(), text.end(), item); at != std::sregex_iterator(); ++at) {
    std::string values = (*at)[2];
    std::smatch shape;
    if (!std::regex_search(values, shape, polygon)) continue;
    result.markers.push_back({(*at)[1], shape[1]});
    std::regex value("<value>([^<]*)</value>");
    std::vector<std::string>& sorted = result.values[std::string((*at)[1]) + " " + std::string(shape[1])];
    for (auto one = std::sregex_iterator(values.begin(), values.end(), value); one != std::sregex_iterator(); ++one)
      sorted.push_back((*one)[1]);
    std::sort(sorted.begin(), sorted.end());
  }
  return result;
}

size_t countFor(const DeckMarkers& deck, const std::string& polygon) {
  return size_t(std::count_if(deck.markers.begin(), deck.markers.end(),
                              [&](const auto& marker) { return marker.second == polygon; }));
}

}  // namespace

int main() {
  std::string folder = check::scratch("antenna_deck");

  // TABLE
  check::writeText(folder + "/bad_record.tsv", tableWith("gate\tdeck_block\tIN\t0\t1\t1\t2\t2\n"));
  Technology plain;
  readLef(check::platformLef("sg13g2_tech.lef"), plain);
  check::throws([&] { readGateTable(folder + "/bad_record.tsv", plain); }, "a gate record with too few fields",
                {"bad_record.tsv:8", "gate needs 8 fields"}, HERE);
  check::writeText(folder + "/no_rule.tsv", "#lihir gates 1\nrule\tAnt.a\t200\n");
  check::throws([&] { readGateTable(folder + "/no_rule.tsv", plain); }, "a table without every limit",
                {"no rule record for Ant.b"}, HERE);
  check::writeText(folder + "/gap.tsv", tableWith("gate\tdeck_block\tIN\t0\t1\t1\t2\t2\t1\n"
                                                  "base\tdeck_block\tIN\t0\t1\t1\t0\t0\n"
                                                  "step\tdeck_block\tIN\tMetal2\t0\t1\t1\t0\t1\n"));
  check::throws([&] { readGateTable(folder + "/gap.tsv", plain); }, "a step with no record of the step below",
                {"gap.tsv:10", "follows no record"}, HERE);

  // RATIOS OF THE DRAWN NET
  // blk/IN has one gate of 0.5 um2. The master gives 1.0 um2 of Metal1 and 0.05 um2 of Via1 before the pin, and
  // 2.04 um2 of Metal2 with the pin (0.04 um2 of it the pin). Our Metal2 from the pin down to the Via2 is
  // 0.2 x 10.3 = 2.06 um2, plus 0.0119 of the via pad past the wire: (2.0719 + 2.0) / 0.5 = 8.1438. The Metal3 run
  // is 0.2 x 500.2 = 100.04 um2, plus 0.009 and 0.0119 of the two via pads: 200.1218. Each cut is 0.0361 um2. The
  // driver joins through the Metal4 hop, so every ratio from Metal4 up is 0, and the Metal sum stays at 210.2656.
  Block block;
  load(block);
  const Technology& tech = block.tech;
  int net = block.design.net("n_in");
  NetGeometry geometry = netGeometry(tech, block.design, net);
  std::vector<DeckGate> gates = evaluateDeck(tech, block.design, block.gates, geometry);
  const DeckGate* gate = nullptr;
  for (const DeckGate& candidate : gates)
    if (candidate.gate == 0 && geometry.terminals[size_t(candidate.terminal)].pin == "IN") gate = &candidate;
  CHECK(gate != nullptr, "the model gives blk/IN's gate");
  if (gate) {
    CHECK(gate->box == Rect({55000, 55000, 55500, 56000}), "the gate lies at its table box moved to the instance");
    CHECK_NEAR(gate->ratios[size_t(stepIndex(tech, "Metal1"))], 2.0, 1e-4, "Metal1 ratio from the master alone");
    CHECK_NEAR(gate->ratios[size_t(stepIndex(tech, "Via1"))], 0.1, 1e-4, "Via1 ratio from the master alone");
    CHECK_NEAR(gate->ratios[size_t(stepIndex(tech, "Metal2"))], 8.1438, 1e-4, "Metal2 ratio, pin counted once");
    CHECK_NEAR(gate->ratios[size_t(stepIndex(tech, "Via2"))], 0.0722, 1e-4, "Via2 ratio");
    CHECK_NEAR(gate->ratios[size_t(stepIndex(tech, "Metal3"))], 200.1218, 1e-4, "Metal3 ratio of the run");
    CHECK_NEAR(gate->ratios[size_t(stepIndex(tech, "Via3"))], 0.0722, 1e-4, "Via3 ratio, the driver's cut apart");
    CHECK_NEAR(gate->ratios[size_t(stepIndex(tech, "Metal4"))], 0.0, 1e-9, "Metal4 ratio with the driver joined");
    CHECK(gate->joinStep == stepIndex(tech, "Metal2"), "the gate meets our wiring at Metal2");
  }
  std::vector<DeckMarker> markers = deckMarkers(tech, block.gates, gates);
  std::vector<std::string> rules;
  for (const DeckMarker& marker : markers) rules.push_back(marker.rule + (marker.own ? " own" : ""));
  CHECK((rules == std::vector<std::string>{"Ant.b_Metal3", "Ant.b_Metal4", "Ant.b_Metal5", "Ant.b_TopMetal1",
                                           "Ant.b_TopMetal2"}),
        "Ant.b from Metal3 up, every one ours to fix");
  if (!markers.empty()) CHECK_NEAR(markers[0].value, 210.2656, 1e-4, "the Metal sum at Metal3");

  // DIODES
  // On the pin's Metal2 the diode joins the gate at Metal2 and every ratio from there is 0. Beside the driver it
  // joins only with the driver, and nothing changes.
  std::vector<DeckGate> pinDiode =
      evaluateDeck(tech, block.design, block.gates, withDiode(tech, geometry, {59900, 44000, 60100, 45000}));
  std::vector<DeckGate> farDiode =
      evaluateDeck(tech, block.design, block.gates, withDiode(tech, geometry, {561900, 3000, 562100, 4000}));
  bool cleared = !pinDiode.empty(), same = gate && farDiode.size() == gates.size();
  for (const DeckGate& candidate : pinDiode)
    for (int s = stepIndex(tech, "Metal2"); s < int(candidate.ratios.size()); ++s)
      cleared = cleared && candidate.ratios[size_t(s)] == 0;
  for (size_t i = 0; same && i < farDiode.size(); ++i) same = farDiode[i].ratios == gates[i].ratios;
  CHECK(cleared, "a diode on the pin's Metal2 zeroes every ratio from Metal2");
  CHECK(deckMarkers(tech, block.gates, pinDiode).empty(), "and leaves no marker");
  CHECK(same, "a diode that joins with the driver changes no ratio");

  // CHECKS FOR THE REPAIR
  std::vector<AntennaNetCheck> lefOnly = checkAntennas(tech, block.design);
  std::vector<AntennaNetCheck> withDeck = checkAntennas(tech, block.design, &block.gates);
  bool lefClean = true;
  for (const AntennaNetCheck& check : lefOnly) lefClean = lefClean && !check.violated();
  CHECK(lefClean, "the LEF model alone finds nothing on n_in");
  const AntennaLayerCheck* worst = nullptr;
  for (const AntennaNetCheck& check : withDeck)
    for (const AntennaPinCheck& pin : check.pins)
      if (pin.violated() && pin.pin == "IN") worst = pin.worst();
  CHECK(worst && worst->rule == "Ant.b_Metal3" && worst->layer == tech.layer("Metal3"),
        "with the table blk/IN violates Ant.b_Metal3");

  check::writeText(folder + "/timing.tsv", "#lihir timing 1\ncorner\tslow\tslow\tderate\t0.05\n"
                                           "corner\tfast\tfast\tderate\t0.05\nnet\tn_in\t0.500\t0.300\t5.0\t2.0\t-\n");
  TimingExport timing = readTiming(folder + "/timing.tsv");
  AntennaSettings settings;
  settings.policy.diodeCell = "sg13g2_antennanp";
  settings.policy.fillerCells = {"sg13g2_fill_1", "sg13g2_fill_2"};
  settings.gates = &block.gates;
  AntennaPlan plan = planAntennaRepairs(tech, block.design, withDeck, timing, settings, {});
  CHECK(plan.jumps.size() == 1 && plan.jumps[0].gatePin == "IN" && plan.jumps[0].fromLayer == "Metal3" &&
            plan.jumps[0].toLayer == "Metal4",
        "the repair lifts the Metal3 next to blk/IN onto Metal4");

  // OWN MARKERS
  // blk/OWN is not wired. Gate 0 has 150 um2 of poly over field (300 against Ant.a's 200) and 110 um2 of Metal1
  // (220 against Ant.b's 200) before the pin. The deck on the master alone gave the Ant.a marker only.
  std::map<std::string, const UnfixedAntenna*> own;
  for (const UnfixedAntenna& item : plan.unfixed)
    if (item.reason == "macro_internal") own[item.evidence.substr(0, 5) + " " + item.pin] = &item;
  CHECK(own.size() == 2 && own.count("Ant.a blk/OWN") && own.count("Ant.b blk/OWN"),
        "two records for blk/OWN, none for blk/IN");
  if (own.count("Ant.a blk/OWN"))
    CHECK(own["Ant.a blk/OWN"]->net == "-" &&
              own["Ant.a blk/OWN"]->evidence.find("same Ant.a marker on deck_block placed alone") != std::string::npos,
          "Ant.a cites the master placed alone [" + own["Ant.a blk/OWN"]->evidence + "]");
  if (own.count("Ant.b blk/OWN"))
    CHECK(own["Ant.b blk/OWN"]->layer == "Metal1" &&
              own["Ant.b blk/OWN"]->evidence.find("ratio 220.00 limit 200.00") != std::string::npos &&
              own["Ant.b blk/OWN"]->evidence.find("7 marker(s)") != std::string::npos &&
              own["Ant.b blk/OWN"]->evidence.find("gives no such marker") != std::string::npos,
          "Ant.b from Metal1 up, with the alone run that does not show it [" + own["Ant.b blk/OWN"]->evidence + "]");

  // THE KIT'S DECK ON DRAWN LAYOUTS
  // Both cases are streamed and checked by the strict deck, and the model must give the same markers with the
  // same ratios. Without a tool this part fails.
  const char* python = std::getenv("PYTHON_EXE");
  std::string interpreter = python && *python ? python : "python3";
  std::string common = check::sourceDir() + "/tests/cases/antenna_deck_common/";
  std::map<std::string, DeckMarkers> decks;
  for (std::string name : {"antenna_deck_sram", "antenna_deck_diode"}) {
    std::string out = folder + "/" + name;
    std::string def = check::caseFile(name + "/layout.def");
    int code = check::run(interpreter + " " + common + "run_deck.py --def " + def + " --design " + name +
                          " --masters sg13g2_buf_1 sg13g2_antennanp RM_IHPSG13_1P_256x16_c2_bm_bist --threads 4 --out " +
                          out + " > " + out + ".log 2>&1");
    CHECK(code == 0, name + ": gate table, stream and deck ran [see " + out + ".log]");
    if (code != 0) continue;
    Block layout;
    readLef(check::platformLef("sg13g2_tech.lef"), layout.tech);
    readLef(check::platformLef("sg13g2_stdcell.lef"), layout.tech);
    const char* pdk = std::getenv("PDK_ROOT");
    readLef(std::string(pdk ? pdk : "") + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef",
            layout.tech);
    readDef(def, layout.tech, layout.design);
    GateTable table = readGateTable(out + "/gates.tsv", layout.tech);
    writeDeckReport(layout.tech, layout.design, table, out + "/model.tsv");
    code = check::run(interpreter + " " + common + "compare.py --deck " + out + "/deck.lyrdb --model " + out +
                      "/model.tsv > " + out + "/compare.txt 2>&1");
    CHECK(code == 0, name + ": the model gives the deck's markers with its ratios [see " + out + "/compare.txt]");
    decks[name] = readDeck(out + "/deck.lyrdb");
  }
  if (decks.size() == 2) {
    // The first gate of each pin, in design coordinates, as the deck writes its polygon
    std::string high = "54.175,45.29;54.175,45.85;54.305,45.85;54.305,45.29";
    std::string low = "87.895,45.29;87.895,45.85;88.025,45.85;88.025,45.29";
    std::string nearPin = "121.615,45.29;121.615,45.85;121.745,45.85;121.745,45.29";
    std::string nearDriver = "217.535,45.29;217.535,45.85;217.665,45.85;217.665,45.29";
    const DeckMarkers& bare = decks["antenna_deck_sram"];
    const DeckMarkers& diodes = decks["antenna_deck_diode"];
    CHECK(countFor(bare, high) == 5 && countFor(bare, nearPin) == 5 && countFor(bare, nearDriver) == 5,
          "without diodes the deck flags every pin that reaches its driver through Metal4, Metal3 up");
    CHECK(countFor(bare, low) == 0 && countFor(diodes, low) == 0, "and no pin whose driver joins on Metal3");
    CHECK(countFor(diodes, nearPin) == 0, "the diode on the pin's Metal2 clears the deck's markers");
    bool unchanged = countFor(diodes, nearDriver) == 5;
    for (const auto& [rule, polygon] : bare.markers)
      if (polygon == nearDriver)
        unchanged = unchanged && diodes.values.count(rule + " " + polygon) &&
                    diodes.values.at(rule + " " + polygon) == bare.values.at(rule + " " + polygon);
    CHECK(unchanged, "the diode beside the driver leaves the deck's markers and every ratio of them as they were");
  }

  return check::finish();
}
