#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <map>
#include <string>
#include <vector>

#include "antenna.h"

namespace lihir {

namespace {

struct AntennaOptions {
  std::vector<std::string> lefs, spent;
  std::string def, timing, policy, attempts, report, patchDef, guides, changes, unfixed, gates, deckReport, paths,
      charges;
  int round = 1;
  double diodeReach = 10;
  double diodeCap = 1.12;  // fF, sg13g2_antennanp pin A in the kit's slow Liberty
};

double parseNumber(const std::string& option, const std::string& text) {
  char* end = nullptr;
  double value = std::strtod(text.c_str(), &end);
  if (text.empty() || *end != '\0') throw InputError("option " + option + ": bad number '" + text + "'");
  return value;
}

AntennaOptions parseOptions(int argc, char** argv) {
  AntennaOptions options;
  std::map<std::string, std::string*> strings{
      {"--def", &options.def},         {"--timing", &options.timing},   {"--policy", &options.policy},
      {"--attempts", &options.attempts}, {"--report", &options.report}, {"--patch-def", &options.patchDef},
      {"--guides", &options.guides},   {"--changes", &options.changes}, {"--unfixed", &options.unfixed},
      {"--gates", &options.gates},     {"--deck-report", &options.deckReport}, {"--paths", &options.paths},
      {"--charges", &options.charges}};
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    if (i + 1 >= argc) throw InputError("option " + option + " needs a value");
    std::string value = argv[++i];
    if (option == "--lef") {
      options.lefs.push_back(value);
    } else if (option == "--spent") {
      options.spent.push_back(value);
    } else if (strings.count(option)) {
      *strings[option] = value;
    } else if (option == "--round") {
      options.round = int(parseNumber(option, value));
      if (options.round < 1 || double(options.round) != parseNumber(option, value))
        throw InputError("option --round: must be a whole number from 1");
    } else if (option == "--diode-reach") {
      options.diodeReach = parseNumber(option, value);
    } else if (option == "--diode-cap") {
      options.diodeCap = parseNumber(option, value);
    } else {
      throw InputError("unknown option " + option);
    }
  }
  if (options.lefs.empty()) throw InputError("no --lef given");
  if (options.def.empty()) throw InputError("no --def given");
  if (options.report.empty()) throw InputError("no --report given");
  bool planning = !options.patchDef.empty();
  if (planning && (options.guides.empty() || options.changes.empty() || options.attempts.empty() ||
                   options.timing.empty() || options.unfixed.empty()))
    throw InputError("--patch-def needs --guides, --changes, --attempts, --timing and --unfixed");
  if (!planning && (!options.guides.empty() || !options.changes.empty() || !options.unfixed.empty()))
    throw InputError("--guides, --changes and --unfixed are written only with --patch-def");
  if (!options.deckReport.empty() && options.gates.empty()) throw InputError("--deck-report needs --gates");
  if ((!options.paths.empty() || !options.spent.empty() || !options.charges.empty()) && !planning)
    throw InputError("--paths, --spent and --charges go with --patch-def");
  if ((!options.spent.empty() || !options.charges.empty()) && options.paths.empty())
    throw InputError("--spent and --charges need --paths");
  return options;
}

// Outputs are written beside their final names and renamed together, so that a failure leaves no output file and
// the attempts file that was read stays as it was
class OutputFiles {
 public:
  std::string add(const std::string& path) {
    paths_.push_back(path);
    return path + ".partial";
  }
  void commit() {
    for (const std::string& path : paths_)
      if (std::rename((path + ".partial").c_str(), path.c_str()) != 0) throw InputError(path + ": cannot write");
    paths_.clear();
  }
  ~OutputFiles() {
    for (const std::string& path : paths_) std::remove((path + ".partial").c_str());
  }

 private:
  std::vector<std::string> paths_;
};

}  // namespace

int runAntennaCommand(int argc, char** argv) {
  AntennaOptions options = parseOptions(argc, argv);
  Technology tech;
  for (const std::string& lef : options.lefs) readLef(lef, tech);
  Design design;
  readDef(options.def, tech, design);

  GateTable gates;
  if (!options.gates.empty()) gates = readGateTable(options.gates, tech);
  const GateTable* table = options.gates.empty() ? nullptr : &gates;
  std::vector<AntennaNetCheck> checks = checkAntennas(tech, design, table);
  if (!options.deckReport.empty()) {
    OutputFiles outputs;
    writeDeckReport(tech, design, gates, outputs.add(options.deckReport));
    outputs.commit();
  }
  size_t nets = 0, pins = 0;
  for (const AntennaNetCheck& net : checks) {
    if (!net.violated()) continue;
    ++nets;
    for (const AntennaPinCheck& pin : net.pins) pins += pin.violated() ? 1 : 0;
  }
  if (options.patchDef.empty()) {
    OutputFiles outputs;
    writeAntennaReport(tech, design, checks, outputs.add(options.report));
    outputs.commit();
    std::cout << "antenna\tnets\t" << nets << "\tpins\t" << pins << "\n";
    return 0;
  }

  // PLANNING
  AntennaSettings settings;
  settings.round = options.round;
  settings.diodeReachMicrons = options.diodeReach;
  settings.diodePinCapFf = options.diodeCap;
  settings.gates = table;
  if (!options.policy.empty()) settings.policy = readPolicy(options.policy);
  TimingExport timing = readTiming(options.timing);
  if (!options.paths.empty()) {
    settings.shares = pathShares(readPaths(options.paths), false, [&](const std::string& net) {
      const NetTiming* record = timing.net(net);
      return record && record->clock && record->driverResistance > 0;
    });
    settings.spent = readCharges(options.spent);
  }
  std::vector<AntennaAttempt> history;
  if (std::ifstream(options.attempts).good()) history = readAntennaAttempts(options.attempts);
  AntennaPlan plan = planAntennaRepairs(tech, design, checks, timing, settings, history);

  OutputFiles outputs;
  writeAntennaReport(tech, design, checks, outputs.add(options.report));
  writePatchedDef(design, tech, plan.patch, outputs.add(options.patchDef));
  writeGuides(tech, plan.guides, outputs.add(options.guides));
  writeAntennaChanges(tech, design, plan, outputs.add(options.changes));
  writeAntennaAttempts(plan.attempts, outputs.add(options.attempts));
  writeAntennaUnfixed(plan, outputs.add(options.unfixed));
  if (!options.charges.empty()) writeCharges(outputs.add(options.charges), "antenna", plan.charges);
  outputs.commit();
  std::cout << "antenna\tnets\t" << nets << "\tpins\t" << pins << "\tdiodes\t" << plan.diodes.size() << "\tjumps\t"
            << plan.jumps.size() << "\tunfixed\t" << plan.unfixed.size() << "\n";
  return 0;
}

}  // namespace lihir
