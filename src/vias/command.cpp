#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <iterator>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "core/changes.h"
#include "core/timing.h"
#include "vias/rules.h"
#include "vias/vias.h"

namespace lihir {

namespace {

struct ViasOptions {
  std::vector<std::string> lefs, forbid, spent;
  std::string def, timing, paths, policy, budget, patchDef, changes, unfixed, charges;
  bool countOnly = false;
  bool lefViasOnly = false;
  int threads = 1;
};

ViasOptions parseOptions(int argc, char** argv) {
  ViasOptions options;
  std::map<std::string, std::string*> strings{
      {"--def", &options.def},         {"--timing", &options.timing},       {"--paths", &options.paths},
      {"--policy", &options.policy},
      {"--budget", &options.budget},   {"--patch-def", &options.patchDef}, {"--changes", &options.changes},
      {"--unfixed", &options.unfixed}, {"--charges", &options.charges}};
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    if (option == "--count-only") {
      options.countOnly = true;
      continue;
    }
    if (option == "--lef-vias-only") {
      options.lefViasOnly = true;
      continue;
    }
    if (option != "--lef" && option != "--forbid" && option != "--spent" && option != "--threads" &&
        !strings.count(option))
      throw InputError("unknown option " + option);
    if (i + 1 >= argc) throw InputError("option " + option + " needs a value");
    std::string value = argv[++i];
    if (option == "--lef") {
      options.lefs.push_back(value);
    } else if (option == "--forbid") {
      options.forbid.push_back(value);
    } else if (option == "--spent") {
      options.spent.push_back(value);
    } else if (option == "--threads") {
      char* end = nullptr;
      long threads = std::strtol(value.c_str(), &end, 10);
      if (value.empty() || *end != '\0' || threads < 1 || threads > 64)
        throw InputError("option --threads: expected a whole number from 1 to 64");
      options.threads = int(threads);
    } else {
      *strings[option] = value;
    }
  }
  if (options.lefs.empty()) throw InputError("no --lef given");
  if (options.def.empty()) throw InputError("no --def given");
  if (!options.countOnly && (options.patchDef.empty() || options.changes.empty() || options.unfixed.empty()))
    throw InputError("--patch-def, --changes and --unfixed are needed unless --count-only is given");
  if ((!options.spent.empty() || !options.charges.empty()) && options.paths.empty())
    throw InputError("--spent and --charges need --paths");
  return options;
}

// INPUT FILES

std::vector<std::string> splitFields(const std::string& line, bool tabsOnly) {
  std::vector<std::string> fields;
  if (tabsOnly) {
    std::stringstream stream(line);
    std::string field;
    while (std::getline(stream, field, '\t')) fields.push_back(field);
    return fields;
  }
  std::istringstream stream(line);
  std::string word;
  while (stream >> word) fields.push_back(word);
  return fields;
}

double parseNumber(const std::string& path, int line, const std::string& text) {
  char* end = nullptr;
  double value = std::strtod(text.c_str(), &end);
  if (text.empty() || *end != '\0' || !std::isfinite(value))
    throw InputError(path + ":" + std::to_string(line) + ": bad number '" + text + "'");
  return value;
}

std::ifstream openInput(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw InputError(path + ": cannot read");
  return in;
}

// Timing export of the formats note: slow setup slack and the clock and dont-touch flags of each net
void readTiming(const std::string& path, vias::Settings& settings) {
  std::ifstream in = openInput(path);
  std::string text;
  int number = 0;
  bool header = false;
  while (std::getline(in, text)) {
    ++number;
    auto fail = [&](const std::string& cause) {
      throw InputError(path + ":" + std::to_string(number) + ": " + cause);
    };
    if (!header) {
      if (text != "#lihir timing 1") fail("expected the header '#lihir timing 1'");
      header = true;
      continue;
    }
    if (text.empty() || text[0] == '#') continue;
    std::vector<std::string> fields = splitFields(text, true);
    const std::string& record = fields.front();
    if (record == "corner") {
      if (fields.size() != 5 || fields[3] != "derate") fail("corner record needs 5 fields");
      parseNumber(path, number, fields[4]);
    } else if (record == "net") {
      if (fields.size() != 7) fail("net record needs 7 fields");
      if (fields[2] != "inf") settings.setupSlack[fields[1]] = parseNumber(path, number, fields[2]);
      if (fields[3] != "inf") parseNumber(path, number, fields[3]);
      vias::Settings::Drive& drive = settings.drive[fields[1]];
      drive.load = parseNumber(path, number, fields[4]);
      drive.resistance = parseNumber(path, number, fields[5]);
      if (drive.load < 0 || drive.resistance < 0) fail("negative load or driver resistance");
      if (fields[6] != "-") {
        std::stringstream flags(fields[6]);
        std::string flag;
        while (std::getline(flags, flag, ',')) {
          if (flag == "clock") settings.clockNets.insert(fields[1]);
          else if (flag == "dont_touch") settings.dontTouchNets.insert(fields[1]);
          else if (flag != "supply" && flag != "io") fail("unknown net flag '" + flag + "'");
        }
      }
    } else if (record == "pin") {
      if (fields.size() != 5) fail("pin record needs 5 fields");
      if (fields[3] != "inf") settings.sinkSlack[fields[2]][fields[1]] = parseNumber(path, number, fields[3]);
    } else {
      fail("unknown record '" + record + "'");
    }
  }
  if (!header) throw InputError(path + ": empty file");
}

// Each net's share of the slack of the setup paths through it, in ps, as the fill planner counts it
void readShares(const std::string& path, vias::Settings& settings) {
  PathList paths = readPaths(path);

  // The timing bar counts from the start's worst slack W, not from zero. The path list is the start's, with W on its
  // worst path and, where W is positive, W plus the tolerance in its reserve. The margin reaches that far and what one
  // round's edits may add to a path beyond it.
  double worst = INFINITY;
  for (const TimingPath& timingPath : paths.paths)
    if (!timingPath.hold) worst = std::min(worst, timingPath.slack);
  if (std::isfinite(worst))
    settings.setupMarginNs =
        std::max(settings.setupMarginNs, paths.setupReserve + std::min(0.0, worst) + settings.roundDelayNs);
  settings.delayShare = pathShares(paths, false, [&](const std::string& net) {
    auto drive = settings.drive.find(net);
    return settings.clockNets.count(net) && drive != settings.drive.end() && drive->second.resistance > 0;
  });
}

// The policy is shared with the driver and the other planners, so keys that the via planner does not use are passed by.
void readPolicy(const std::string& path, vias::Settings& settings) {
  std::ifstream in = openInput(path);
  std::string text;
  int number = 0;
  while (std::getline(in, text)) {
    ++number;
    std::vector<std::string> words = splitFields(text, false);
    if (words.empty() || words[0][0] == '#') continue;
    if (words[0] == "dont_touch_net") {
      settings.dontTouchNets.insert(words.begin() + 1, words.end());
    } else if (words[0] == "setup_margin_ns") {
      if (words.size() != 2)
        throw InputError(path + ":" + std::to_string(number) + ": setup_margin_ns takes one number");
      settings.setupMarginNs = parseNumber(path, number, words[1]);
    }
  }
}

void readBudget(const std::string& path, const Technology& tech, vias::Settings& settings) {
  std::ifstream in = openInput(path);
  std::string text;
  int number = 0;
  while (std::getline(in, text)) {
    ++number;
    auto fail = [&](const std::string& cause) {
      throw InputError(path + ":" + std::to_string(number) + ": " + cause);
    };
    if (number == 1 && text.rfind("#lihir", 0) == 0) {
      if (text != "#lihir budget 1") fail("expected the header '#lihir budget 1'");
      continue;
    }
    std::vector<std::string> words = splitFields(text, false);
    if (words.empty() || words[0][0] == '#') continue;
    if (words.size() != 2) fail("expected a layer and a budget in um2");
    auto layer = tech.layerByName.find(words[0]);
    if (layer == tech.layerByName.end() || tech.layers[size_t(layer->second)].type != LayerType::Routing)
      fail("'" + words[0] + "' is not a routing layer of the technology");
    double budget = parseNumber(path, number, words[1]);
    if (budget < 0) fail("negative budget");
    if (settings.budget.count(layer->second)) fail("second budget for " + words[0]);
    settings.budget[layer->second] = budget;
  }
}

// Swaps taken back before, from the via records of change lists. A net is found by its name, or by its signature
// where the name is gone.
void readForbidden(const std::string& path, const Technology& tech, const Design& design, vias::Settings& settings) {
  ChangeList changes = readChanges(path);
  if (changes.units != design.dbuPerMicron)
    throw InputError(path + ": units " + std::to_string(changes.units) + " differ from the design's " +
                     std::to_string(design.dbuPerMicron));
  std::unique_ptr<NetSignatures> signatures;
  for (const ChangeRecord& change : changes.records) {
    if (change.kind != ChangeKind::Via) continue;
    auto layer = tech.layerByName.find(change.cutLayer);
    if (layer == tech.layerByName.end() || tech.layers[size_t(layer->second)].type != LayerType::Cut)
      throw InputError(path + ":" + std::to_string(change.line) + ": '" + change.cutLayer +
                       "' is not a cut layer of the technology");
    std::string net = change.net;
    if (design.net(net) < 0) {
      if (!signatures) signatures = std::make_unique<NetSignatures>(computeSignatures(tech, design));
      auto range = signatures->netsBySignature.equal_range(change.signature);
      if (range.first == range.second || std::next(range.first) != range.second) continue;
      net = design.nets[size_t(range.first->second)].name;
    }
    settings.forbidden.insert(vias::forbiddenKey(net, layer->second, change.at, change.newVia));
  }
}

// OUTPUT FILES

void writeChanges(const Technology& tech, const Design& design, const vias::Plan& plan, const std::string& path) {
  std::ofstream out(path);
  if (!out) throw InputError(path + ": cannot write");
  out << "#lihir changes 2\n";
  out << "design\t" << design.name << "\n";
  out << "units\t" << design.dbuPerMicron << "\n";

  // Every defined via that a swap uses goes along, so that replay can define it in a layout that lacks it.
  std::map<std::string, const ViaDef*> defined;
  for (const vias::ViaSite& site : plan.sites)
    if (site.chosen >= 0 && site.variants[size_t(site.chosen)].via < 0)
      defined.emplace(site.variants[size_t(site.chosen)].defined.name, &site.variants[size_t(site.chosen)].defined);
  for (const auto& [name, via] : defined) {
    out << "viadef\t" << name << "\t";
    for (size_t i = 0; i < via->shapes.size(); ++i) {
      const ViaShape& shape = via->shapes[i];
      out << (i ? ";" : "") << tech.layers[size_t(shape.layer)].name << "," << vias::microns(tech, shape.rect.xlo)
          << "," << vias::microns(tech, shape.rect.ylo) << "," << vias::microns(tech, shape.rect.xhi) << ","
          << vias::microns(tech, shape.rect.yhi);
    }
    out << "\n";
  }

  NetSignatures signatures = computeSignatures(tech, design);
  for (const vias::ViaSite& site : plan.sites) {
    if (site.chosen < 0) continue;
    out << "via\t" << design.nets[size_t(site.net)].name << "\t" << signatures.byNet[size_t(site.net)] << "\t"
        << tech.layers[size_t(site.cutLayer)].name << "\t" << vias::microns(tech, site.at.x) << "\t"
        << vias::microns(tech, site.at.y) << "\t" << tech.vias[size_t(site.oldVia)].name << "\t"
        << vias::viaOf(tech, site.variants[size_t(site.chosen)]).name << "\n";
  }
  if (!out) throw InputError(path + ": write failed");
}

void writeUnfixed(const Technology& tech, const Design& design, const vias::Plan& plan, const std::string& path) {
  std::ofstream out(path);
  if (!out) throw InputError(path + ": cannot write");
  out << "#lihir unfixed 1\n";
  for (const vias::ViaSite& site : plan.sites) {
    if (site.chosen >= 0) continue;
    std::string reason = site.status == vias::SiteStatus::Excluded ? site.excludedReason : statusReason(site.status);
    std::string evidence = site.evidence;
    std::replace(evidence.begin(), evidence.end(), '\t', ' ');
    out << "item\tvia\t" << design.nets[size_t(site.net)].name << "@" << vias::microns(tech, site.at.x) << ","
        << vias::microns(tech, site.at.y) << "\t" << tech.layers[size_t(site.cutLayer)].name << "\t" << reason << "\t"
        << evidence << "\n";
  }
  if (!out) throw InputError(path + ": write failed");
}

// The definitions go into the VIAS section through the design's own statements, which the patch writes verbatim.
void addViaDefinitions(const std::vector<ViaDef>& defined, Technology& tech, Design& design) {
  if (defined.empty()) return;
  std::string text;
  for (const ViaDef& via : defined) {
    text += vias::definedViaStatement(tech, via);
    tech.viaByName[via.name] = int(tech.vias.size());
    tech.vias.push_back(via);
  }

  Statement* header = nullptr;
  Statement* end = nullptr;
  for (Statement& statement : design.statements) {
    if (statement.section != "VIAS") continue;
    size_t word = statement.text.find_first_not_of(" \t\r\n");
    if (word == std::string::npos) continue;
    if (statement.text.compare(word, 4, "VIAS") == 0) header = &statement;
    if (statement.text.compare(word, 3, "END") == 0) end = &statement;
  }
  if (header && end) {
    std::string& line = header->text;
    size_t start = line.find_first_of("0123456789");
    size_t stop = start == std::string::npos ? start : line.find_first_not_of("0123456789", start);
    if (start == std::string::npos || stop == std::string::npos)
      throw InputError("the VIAS section of the DEF has no count");
    long long count = std::stoll(line.substr(start, stop - start)) + (long long)defined.size();
    line.replace(start, stop - start, std::to_string(count));
    size_t word = end->text.find_first_not_of(" \t\r\n");
    end->text.insert(word, text);
    return;
  }

  // Without a VIAS section, a new one goes before the first section that may use a via.
  static const std::set<std::string> later{"STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS",
                                           "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS",
                                           "NETS", "SCANCHAINS", "GROUPS"};
  for (size_t s = 1; s < design.statements.size(); ++s) {
    if (!later.count(design.statements[s].section)) continue;
    std::string& before = design.statements[s - 1].text;
    if (!before.empty() && before.back() != '\n') before += "\n";
    before += "VIAS " + std::to_string(defined.size()) + " ;\n" + text + "END VIAS\n";
    return;
  }
  throw InputError("the DEF has no section before which a VIAS section can go");
}

}  // namespace

int runViasCommand(int argc, char** argv) {
  ViasOptions options = parseOptions(argc, argv);
  Technology tech;
  for (const std::string& lef : options.lefs) readLef(lef, tech);
  Design design;
  readDef(options.def, tech, design);

  vias::Settings settings;
  settings.threads = options.threads;
  settings.definedVias = !options.lefViasOnly;
  settings.setupMarginNs = 0.05;  // the policy default
  if (!options.policy.empty()) readPolicy(options.policy, settings);
  if (!options.timing.empty()) readTiming(options.timing, settings);
  if (!options.paths.empty()) readShares(options.paths, settings);
  for (const std::string& lef : options.lefs) {
    std::map<std::string, double> resistances = vias::lefViaResistances(lef);
    settings.viaResistance.insert(resistances.begin(), resistances.end());
  }
  if (!options.budget.empty()) readBudget(options.budget, tech, settings);
  for (const std::string& path : options.forbid) readForbidden(path, tech, design, settings);
  settings.spent = readCharges(options.spent);

  std::cout << "single_cut_signal_vias\tbefore\t" << vias::countSingleCutSignalVias(tech, design) << "\n";
  if (!options.forbid.empty()) std::cout << "forbidden_swaps\t" << settings.forbidden.size() << "\n";
  if (options.countOnly) return 0;

  ShapeIndex index;
  index.build(tech, design);
  vias::Plan plan = vias::planVias(tech, design, index, settings);

  // A bad input stops the run before any output file exists
  addViaDefinitions(plan.definedVias, tech, design);
  Patch patch;
  patch.viaSwaps = plan.swaps;
  writePatchedDef(design, tech, patch, options.patchDef);
  writeChanges(tech, design, plan, options.changes);
  writeUnfixed(tech, design, plan, options.unfixed);
  if (!options.charges.empty()) {
    std::map<std::string, double> charges;
    for (const vias::ViaSite& site : plan.sites)
      if (site.chosen >= 0)
        for (const auto& [net, delay] : site.variants[size_t(site.chosen)].charges)
          charges[design.nets[size_t(net)].name] += delay;
    writeCharges(options.charges, "vias", charges);
  }

  std::map<std::string, int> reasons;
  for (const vias::ViaSite& site : plan.sites)
    if (site.chosen < 0)
      ++reasons[site.status == vias::SiteStatus::Excluded ? site.excludedReason : statusReason(site.status)];
  std::cout << "single_cut_signal_vias\tafter\t" << plan.singleAfter << "\n";
  std::cout << "swaps\t" << plan.swaps.size() << "\n";
  std::cout << "defined_vias\t" << plan.definedVias.size() << "\t"
            << std::count_if(plan.sites.begin(), plan.sites.end(),
                             [](const vias::ViaSite& site) {
                               return site.chosen >= 0 && site.variants[size_t(site.chosen)].via < 0;
                             })
            << "\n";
  for (const auto& [reason, count] : reasons) std::cout << "unfixed\t" << reason << "\t" << count << "\n";
  for (const auto& [layer, used] : plan.caUsed) {
    char text[96];
    auto budget = settings.budget.find(layer);
    if (budget == settings.budget.end())
      std::snprintf(text, sizeof text, "%.4f\tunlimited", used);
    else
      std::snprintf(text, sizeof text, "%.4f\t%.4f", used, budget->second);
    std::cout << "short_ca_added\t" << tech.layers[size_t(layer)].name << "\t" << text << "\n";
  }
  const vias::SolverStats& stats = plan.stats;
  char text[256];
  std::snprintf(text, sizeof text,
                "solver\tcandidates\t%d\tcomponents\t%d\texact\t%d\texact_rejected\t%d\tgreedy\t%d\tsearch_gain\t%d\t"
                "exact_gain\t%d\trecheck_dropped\t%d\tca_dropped\t%d\tantenna_dropped\t%d\n",
                stats.candidates, stats.components, stats.exactComponents, stats.exactRejected, stats.greedySwaps,
                stats.searchGain, stats.exactGain, stats.recheckDropped, stats.caDropped, stats.antennaDropped);
  std::cout << text;
  std::snprintf(text, sizeof text,
                "seconds\tevaluate\t%.3f\tbuild\t%.3f\tgreedy\t%.3f\tsearch\t%.3f\texact\t%.3f\tplan_ca\t%.3f\t"
                "exact_solves\t%d\n",
                stats.evaluateSeconds, stats.buildSeconds, stats.greedySeconds, stats.searchSeconds,
                stats.exactSeconds, stats.planCaSeconds, stats.exactSolves);
  std::cout << text;
  return 0;
}

}  // namespace lihir
