#include <algorithm>
#include <cstring>
#include <fstream>
#include <iostream>
#include <map>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "core/changes.h"
#include "core/model.h"
#include "core/policy.h"
#include "core/timing.h"
#ifdef LIHIR_WITH_ANTENNA
#include "antenna/antenna.h"
#endif
#ifdef LIHIR_WITH_VIAS
#include "vias/vias.h"
#endif
#ifdef LIHIR_WITH_FILL
#include "fill/fill.h"
#endif

namespace lihir {

#ifdef LIHIR_WITH_ANTENNA
int runAntennaCommand(int argc, char** argv);
#endif
#ifdef LIHIR_WITH_VIAS
int runViasCommand(int argc, char** argv);
#endif
#ifdef LIHIR_WITH_FILL
int runFillCommand(int argc, char** argv);
#endif
#ifdef LIHIR_WITH_CA
int runCaCommand(int argc, char** argv);
#endif

namespace {

struct LayoutOptions {
  std::vector<std::string> lefs;
  std::string def;
  std::vector<std::string> rest;
};

LayoutOptions parseLayoutOptions(int argc, char** argv, const std::vector<std::string>& valueOptions) {
  LayoutOptions options;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    bool takesValue = arg == "--lef" || arg == "--def";
    for (const std::string& name : valueOptions) takesValue = takesValue || arg == name;
    if (takesValue) {
      if (i + 1 >= argc) throw InputError("option " + arg + " needs a value");
      std::string value = argv[++i];
      if (arg == "--lef") {
        options.lefs.push_back(value);
      } else if (arg == "--def") {
        options.def = value;
      } else {
        options.rest.push_back(arg);
        options.rest.push_back(value);
      }
    } else {
      throw InputError("unknown option " + arg);
    }
  }
  if (options.lefs.empty()) throw InputError("no --lef given");
  if (options.def.empty()) throw InputError("no --def given");
  return options;
}

// INFO

int runInfoCommand(int argc, char** argv) {
  LayoutOptions options = parseLayoutOptions(argc, argv, {});
  Technology tech;
  for (const std::string& lef : options.lefs) readLef(lef, tech);
  Design design;
  readDef(options.def, tech, design);

  size_t regularNets = 0, specialNets = 0, singleCut = 0, multiCut = 0;
  for (const Net& net : design.nets) {
    if (net.special) {
      ++specialNets;
      continue;
    }
    ++regularNets;
    if (net.isSupply()) continue;
    for (const ViaInstance& via : net.vias) {
      if (tech.vias[size_t(via.via)].cutCount() > 1) {
        ++multiCut;
      } else {
        ++singleCut;
      }
    }
  }
  std::cout << "design\t" << design.name << "\n";
  std::cout << "components\t" << design.components.size() << "\n";
  std::cout << "nets\t" << regularNets << "\n";
  std::cout << "special_nets\t" << specialNets << "\n";
  std::cout << "io_pins\t" << design.ioPins.size() << "\n";
  std::cout << "single_cut_vias\t" << singleCut << "\n";
  std::cout << "multi_cut_vias\t" << multiCut << "\n";
  std::cout << "fills\t" << design.fills.size() << "\n";
  return 0;
}

// REPLAY MATCH

int runReplayMatchCommand(int argc, char** argv) {
  std::string changesPath;
  std::vector<char*> layoutArgs{argv[0]};
  for (int i = 1; i < argc; ++i) {
    if (std::strcmp(argv[i], "--changes") == 0) {
      if (i + 1 >= argc) throw InputError("option --changes needs a value");
      changesPath = argv[++i];
    } else {
      layoutArgs.push_back(argv[i]);
    }
  }
  if (changesPath.empty()) throw InputError("no --changes given");
  LayoutOptions options = parseLayoutOptions(int(layoutArgs.size()), layoutArgs.data(), {});
  ChangeList changes = readChanges(changesPath);
  Technology tech;
  for (const std::string& lef : options.lefs) readLef(lef, tech);
  Design design;
  readDef(options.def, tech, design);

  NetSignatures signatures = computeSignatures(tech, design);
  std::vector<ReplayMatch> matches = matchChanges(changes, tech, design, signatures);
  ReplayReport report;
  report.design = design.name;
  for (size_t i = 0; i < matches.size(); ++i) {
    const ChangeRecord& change = changes.records[i];
    ReplayEntry entry;
    entry.line = change.line;
    entry.kind = change.kind;
    entry.outcome = matches[i].outcome;
    entry.object = matches[i].net.empty() ? (change.net.empty() ? "-" : change.net) : matches[i].net;
    entry.reason = matches[i].reason;
    entry.detail = matches[i].detail;
    report.entries.push_back(entry);
  }
  writeReplayReport(report, "/dev/stdout");
  return 0;
}

// SIGNATURES
// The signature of each listed net, one name a line, as a change list would give it

int runSignaturesCommand(int argc, char** argv) {
  LayoutOptions options = parseLayoutOptions(argc, argv, {"--nets"});
  if (options.rest.size() != 2) throw InputError("signatures needs --nets");
  Technology tech;
  for (const std::string& lef : options.lefs) readLef(lef, tech);
  Design design;
  readDef(options.def, tech, design);
  NetSignatures signatures = computeSignatures(tech, design);
  std::ifstream names(options.rest[1]);
  if (!names) throw InputError(options.rest[1] + ": cannot read");
  for (std::string name; std::getline(names, name);) {
    if (name.empty()) continue;
    int net = design.net(name);
    if (net < 0 || signatures.byNet[size_t(net)].empty()) throw InputError("no signal net " + name + " in the layout");
    std::cout << "signature\t" << name << "\t" << signatures.byNet[size_t(net)] << "\n";
  }
  return 0;
}

// WIRING RECORDS
// The change list of a finished layout gains the wiring of each jumped net, so that a replay can draw it again.

int runWiringCommand(int argc, char** argv) {
  LayoutOptions options = parseLayoutOptions(argc, argv, {"--changes", "--out"});
  std::string changesPath, outPath;
  for (size_t i = 0; i + 1 < options.rest.size(); i += 2)
    (options.rest[i] == "--changes" ? changesPath : outPath) = options.rest[i + 1];
  if (changesPath.empty() || outPath.empty()) throw InputError("wiring needs --changes and --out");
  Technology tech;
  for (const std::string& lef : options.lefs) readLef(lef, tech);
  std::set<std::string> lefVias;
  for (const auto& [name, index] : tech.viaByName) lefVias.insert(name);
  ChangeList changes = readChanges(changesPath);
  Design design;
  readDef(options.def, tech, design);
  if (changes.units != design.dbuPerMicron)
    throw InputError("change list units " + std::to_string(changes.units) + " differ from the design's " +
                     std::to_string(design.dbuPerMicron));

  std::map<std::string, std::string> skipped = recordWiring(changes, tech, design, lefVias);
  completeChanges(changes, tech, design);
  finishedDigests(changes, tech, design);
  writeChanges(changes, outPath);
  size_t recorded = 0;
  for (const ChangeRecord& record : changes.records) recorded += record.kind == ChangeKind::Wiring;
  std::cout << "wiring\t" << recorded << " nets\n";
  for (const auto& [net, reason] : skipped) std::cout << "unrecorded\t" << net << "\t" << reason << "\n";
  return 0;
}

// REPLAY
// Two stages with the reroute of the diode and jump nets between them: the cells, then vias, decaps and fill.

struct ReplayOptions {
  std::vector<std::string> lefs;
  std::string def, changes, policy, rules, stage, report, patchDef, replayed, guides, cells, cellsChanges, signedOn;
  std::string gates, timing, paths, start, rerouteFailed;
  bool cellsFailed = false;
  int threads = 1;
};

ReplayOptions parseReplayOptions(int argc, char** argv) {
  ReplayOptions options;
  std::map<std::string, std::string*> values{
      {"--def", &options.def},           {"--changes", &options.changes},   {"--policy", &options.policy},
      {"--rules", &options.rules},       {"--stage", &options.stage},       {"--report", &options.report},
      {"--patch-def", &options.patchDef}, {"--replayed", &options.replayed}, {"--guides", &options.guides},
      {"--cells", &options.cells},       {"--cells-changes", &options.cellsChanges},
      {"--signed-on", &options.signedOn}, {"--gates", &options.gates},   {"--timing", &options.timing},
      {"--paths", &options.paths},       {"--start", &options.start},
      {"--reroute-failed", &options.rerouteFailed}};
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    if (option == "--cells-failed") {
      options.cellsFailed = true;
      continue;
    }
    if (option != "--lef" && option != "--threads" && !values.count(option)) throw InputError("unknown option " + option);
    if (i + 1 >= argc) throw InputError("option " + option + " needs a value");
    std::string value = argv[++i];
    if (option == "--lef") {
      options.lefs.push_back(value);
    } else if (option == "--threads") {
      char* end = nullptr;
      long threads = std::strtol(value.c_str(), &end, 10);
      if (value.empty() || *end != '\0' || threads < 1 || threads > 64)
        throw InputError("option --threads: expected a whole number from 1 to 64");
      options.threads = int(threads);
    } else {
      *values[option] = value;
    }
  }
  if (options.lefs.empty()) throw InputError("no --lef given");
  for (const auto& [name, value] : std::map<std::string, std::string>{{"--def", options.def},
                                                                       {"--changes", options.changes},
                                                                       {"--policy", options.policy},
                                                                       {"--report", options.report},
                                                                       {"--patch-def", options.patchDef},
                                                                       {"--replayed", options.replayed}})
    if (value.empty()) throw InputError("no " + name + " given");
  if (options.stage == "cells") {
    if (options.guides.empty()) throw InputError("the cells stage needs --guides");
  } else if (options.stage == "wires") {
    if (options.rules.empty() || options.cells.empty() || options.cellsChanges.empty())
      throw InputError("the wires stage needs --rules, --cells and --cells-changes");
    if (options.cellsFailed && !options.rerouteFailed.empty())
      throw InputError("--cells-failed drops every diode and jump, so it takes no --reroute-failed");
  } else {
    throw InputError("--stage must be cells or wires");
  }
  return options;
}

void printSummary(const ReplayReport& report) {
  std::map<std::string, int> counts;
  for (const ReplayEntry& entry : report.entries)
    ++counts[changeKindName(entry.kind) + "\t" + replayOutcomeName(entry.outcome) + "\t" +
             (entry.reason.empty() ? "-" : entry.reason)];
  for (const auto& [key, count] : counts) std::cout << "replay\t" << key << "\t" << count << "\n";
}

int runReplayCommand(int argc, char** argv) {
  ReplayOptions options = parseReplayOptions(argc, argv);
  Technology tech;
  for (const std::string& lef : options.lefs) readLef(lef, tech);
  ChangeList changes = readChanges(options.changes);
  Policy policy = readPolicy(options.policy);
  if (!options.signedOn.empty()) {
    Technology sourceTech;
    for (const std::string& lef : options.lefs) readLef(lef, sourceTech);
    std::set<std::string> lefVias;
    for (const auto& [name, index] : sourceTech.viaByName) lefVias.insert(name);
    Design source;
    readDef(options.signedOn, sourceTech, source);
    int version = changes.version;
    std::map<std::string, std::string> unwired = resignChanges(changes, sourceTech, source, lefVias);
    if (version < kChangesVersion && options.stage == "cells") {
      std::cout << "signed on\t" << options.signedOn << "\tversion " << version << " taken to " << kChangesVersion << "\n";
      for (const auto& [net, reason] : unwired) std::cout << "unrecorded\t" << net << "\t" << reason << "\n";
    }
  }

  ReplayChecks checks;
  PathList paths;
  if (!options.paths.empty()) {
    paths = readPaths(options.paths);
    checks.paths = &paths;
  }
  for (const std::string& net : policy.dontTouchNets) checks.protectedNets[net] = "dont-touch net";
  if (!options.timing.empty())
    for (const NetTiming& net : readTiming(options.timing).nets) {
      if (net.clock) checks.protectedNets[net.name] = "clock net";
      else if (net.dontTouch) checks.protectedNets[net.name] = "dont-touch net";
    }
#ifdef LIHIR_WITH_ANTENNA
  GateTable gates;
  if (!options.gates.empty()) gates = readGateTable(options.gates, tech);
  checks.gateClear = [&](const Design& design, int net, int component, const std::string& pin) -> std::string {
    NetGeometry geometry = netGeometry(tech, design, net);
    for (const AntennaPinCheck& check :
         evaluatePins(tech, design, options.gates.empty() ? nullptr : &gates, geometry))
      if (check.component == component && check.pin == pin && check.violated()) return "";
    return options.gates.empty() ? "the gate breaks no rule of the LEF's antenna model (the deck's model was not given)"
                                 : "the gate breaks no rule of the LEF's antenna model or of the deck's model";
  };
#else
  throw InputError("replay needs the antenna module, which this engine was built without");
#endif

  // CELLS
  if (options.stage == "cells") {
    Design design;
    readDef(options.def, tech, design);
    CellReplay cells = replayCells(changes, tech, design, policy, checks);
    NetSignatures signatures = computeSignatures(tech, design);
    std::cout << "signatures\t" << std::count_if(signatures.byNet.begin(), signatures.byNet.end(),
                                                 [](const std::string& text) { return !text.empty(); })
              << " nets\t" << signatures.levels << " levels\t"
              << std::count(signatures.ambiguous.begin(), signatures.ambiguous.end(), 1) << " ambiguous\n";
    writePatchedDef(design, tech, cells.patch, options.patchDef);
    writeGuides(tech, cells.guides, options.guides);
    writeReplayReport(cells.report, options.report);
    writeChanges(cells.replayed, options.replayed);
    printSummary(cells.report);
    for (const std::string& net : cells.wired) std::cout << "wired\t" << net << "\n";
    std::cout << "reroute\t" << cells.guides.size() << " jump nets\n";
    return 0;
  }

  // WIRES
#ifdef LIHIR_WITH_VIAS
  int threads = options.threads;
  checks.judgeSwaps = [&policy, threads](const Technology& tech, const Design& design,
                                         const std::vector<ViaSwap>& swaps) {
    ShapeIndex index;
    index.build(tech, design);
    auto cutsOf = [&](const ViaDef& via) {
      std::vector<Rect> cuts;
      for (const ViaShape& shape : via.shapes)
        if (shape.layer == via.cutLayer) cuts.push_back(shape.rect);
      std::sort(cuts.begin(), cuts.end(), [](const Rect& a, const Rect& b) {
        return std::tie(a.xlo, a.ylo, a.xhi, a.yhi) < std::tie(b.xlo, b.ylo, b.xhi, b.yhi);
      });
      return cuts;
    };

    // The sites of the layout with their variants. The planner draws defined vias at more sites when it works to a
    // CA budget, so a budget that never binds is given, and every defined via that such a planner may have chosen
    // is drawn again. Only the nets not listed as held get variants.
    auto draw = [&](const std::set<std::string>& held, bool everyDefined) {
      vias::Settings settings;
      settings.threads = threads;
      settings.definedVias = true;
      settings.dontTouchNets = held;
      for (const Layer& layer : tech.layers)
        if (layer.type == LayerType::Routing) settings.budget[layer.index] = 1e12;
      if (everyDefined) {
        settings.definedPerSite = 1000;
        settings.definedBelow = 1000;
      }
      return vias::findSites(tech, design, index, settings);
    };

    // The variant of a site that a swap names, or for a defined via, a legal variant drawn with its cuts. A defined
    // via is drawn for its site from the metal around it, so the planner may draw the same cuts with other pads once
    // the layout has changed. The recorded via stands while a legal one with its cuts is drawn, and its pads are left
    // to the checks of the replayed layout.
    auto pick = [&](vias::ViaSite& site, const ViaSwap& swap, std::string& reason) {
      if (site.excluded) {
        reason = site.excludedReason;
        return -1;
      }
      if (site.chosen >= 0) {
        reason = "a second swap of one via";
        return -1;
      }
      int chosen = -1;
      for (size_t v = 0; v < site.variants.size(); ++v)
        if (vias::viaOf(tech, site.variants[v]).name == swap.newVia) chosen = int(v);
      if (chosen >= 0 && !site.variants[size_t(chosen)].blocker.empty()) {
        reason = site.variants[size_t(chosen)].blocker;
        return -1;
      }
      const ViaDef& recorded = tech.vias[size_t(tech.via(swap.newVia))];
      if (chosen < 0 && !recorded.isDefault) {
        std::vector<Rect> cuts = cutsOf(recorded);
        for (size_t v = 0; v < site.variants.size() && chosen < 0; ++v) {
          vias::Variant& variant = site.variants[v];
          if (variant.via >= 0 || !variant.blocker.empty() || cutsOf(variant.defined) != cuts) continue;
          variant.defined = recorded;
          variant.metal.clear();
          variant.reach = Rect{swap.at.x, swap.at.y, swap.at.x, swap.at.y};
          for (const ViaShape& shape : recorded.shapes) {
            Rect rect = shape.rect.shifted(swap.at.x, swap.at.y);
            if (shape.layer != recorded.cutLayer) variant.metal.push_back({shape.layer, rect});
            variant.reach = {std::min(variant.reach.xlo, rect.xlo), std::min(variant.reach.ylo, rect.ylo),
                             std::max(variant.reach.xhi, rect.xhi), std::max(variant.reach.yhi, rect.yhi)};
          }
          chosen = int(v);
        }
        if (chosen < 0) {
          reason = "no legal variant with the cuts of " + swap.newVia + " is drawn for the site";
          return -1;
        }
      }
      if (chosen < 0) reason = swap.newVia + " is not a double-cut variant of " + swap.oldVia;
      else site.chosen = chosen;
      return chosen;
    };

    std::vector<vias::ViaSite> sites = draw(policy.dontTouchNets, false);
    std::vector<std::string> reasons(swaps.size());
    std::vector<int> siteOf(swaps.size(), -1);  // into sites, or into again for the second drawing
    std::vector<size_t> undrawn;
    auto place = [&](const std::vector<vias::ViaSite>& from) {
      std::map<std::tuple<int, int, Coord, Coord>, int> at;
      for (size_t s = 0; s < from.size(); ++s) at[{from[s].net, from[s].cutLayer, from[s].at.x, from[s].at.y}] = int(s);
      return at;
    };
    auto siteAt = place(sites);
    for (size_t i = 0; i < swaps.size(); ++i) {
      const ViaSwap& swap = swaps[i];
      const ViaDef& old = tech.vias[size_t(tech.via(swap.oldVia))];
      auto found = siteAt.find({design.net(swap.net), old.cutLayer, swap.at.x, swap.at.y});
      if (found == siteAt.end()) {
        reasons[i] = "no single-cut site of a signal net";
        continue;
      }
      if (pick(sites[size_t(found->second)], swap, reasons[i]) >= 0) siteOf[i] = found->second;
      else if (reasons[i].rfind("no legal variant with the cuts of ", 0) == 0) undrawn.push_back(i);
    }

    // A planner working to a budget keeps other legal defined vias than the first few that it draws, and draws them
    // at more sites. The nets of the defined vias not drawn again have every legal one drawn, all other nets held.
    std::vector<vias::ViaSite> again;
    std::vector<int> againOf(swaps.size(), -1);
    if (!undrawn.empty()) {
      std::set<std::string> held = policy.dontTouchNets, wanted;
      for (size_t i : undrawn) wanted.insert(swaps[i].net);
      for (const Net& net : design.nets)
        if (!wanted.count(net.name)) held.insert(net.name);
      again = draw(held, true);
      auto againAt = place(again);
      for (size_t i : undrawn) {
        const ViaSwap& swap = swaps[i];
        const ViaDef& old = tech.vias[size_t(tech.via(swap.oldVia))];
        auto found = againAt.find({design.net(swap.net), old.cutLayer, swap.at.x, swap.at.y});
        std::string reason;
        if (found != againAt.end() && pick(again[size_t(found->second)], swap, reason) >= 0) {
          againOf[i] = found->second;
          reasons[i].clear();
        }
      }
    }
    std::map<size_t, const vias::ViaSite*> swapSite;
    for (size_t i = 0; i < swaps.size(); ++i) {
      if (siteOf[i] >= 0) swapSite[i] = &sites[size_t(siteOf[i])];
      if (againOf[i] >= 0) swapSite[i] = &again[size_t(againOf[i])];
    }

    // The rechecks take the swaps in the order of the list, which is the order in which the planner accepted them.
    // The planner orders its sites by net name, and a swap that replaces its old cut frees room for the swaps
    // after it, so an order by the present names could refuse a swap of a renamed net.
    std::vector<vias::ViaSite> ordered;
    std::vector<size_t> swapOfOrdered;
    for (const auto& [swap, site] : swapSite) {
      ordered.push_back(*site);
      swapOfOrdered.push_back(swap);
    }
    for (const auto& [s, reason] : vias::recheckSwaps(tech, design, index, ordered)) {
      reasons[swapOfOrdered[size_t(s)]] = reason;
      ordered[size_t(s)].chosen = -1;
    }
    // The antenna recheck takes the swaps of one net together.
    std::vector<size_t> positions(ordered.size());
    for (size_t i = 0; i < positions.size(); ++i) positions[i] = i;
    std::stable_sort(positions.begin(), positions.end(),
                     [&](size_t a, size_t b) { return ordered[a].net < ordered[b].net; });
    std::vector<vias::ViaSite> byNet;
    for (size_t position : positions) byNet.push_back(ordered[position]);
    for (const auto& [s, reason] : vias::antennaRecheck(tech, design, index, byNet))
      reasons[swapOfOrdered[positions[size_t(s)]]] = reason;
    return reasons;
  };
#else
  throw InputError("replay needs the via module, which this engine was built without");
#endif
#ifdef LIHIR_WITH_FILL
  RuleSet rules = readRules(options.rules);
  for (const auto& [layer, rule] : rules.fill)
    checks.fillSpacing[layer] = {tech.toDbu(rule.spaceToFill), tech.toDbu(rule.spaceToNonFill)};
#else
  throw InputError("replay needs the fill module, which this engine was built without");
#endif

  CellReplay cells;
  cells.report = readReplayReport(options.cells);
  cells.replayed = readChanges(options.cellsChanges);
  if (options.cellsFailed) {
    for (ReplayEntry& entry : cells.report.entries)
      if (cellStage(entry.kind) && entry.outcome != ReplayOutcome::Dropped) {
        entry.outcome = ReplayOutcome::Dropped;
        entry.reason = "reroute_failed";
        entry.detail = "the reroute of the diode and jump nets failed";
      }
    cells.replayed.records.clear();
  } else if (!options.rerouteFailed.empty()) {
    dropRerouted(cells, readRerouteFailed(options.rerouteFailed));
  }
  WireReplay wires = replayWires(changes, tech, options.def, checks, cells, options.patchDef, options.start);
  writeReplayReport(wires.report, options.report);
  writeChanges(wires.replayed, options.replayed);
  printSummary(wires.report);
  return 0;
}

struct Subcommand {
  const char* name;
  int (*run)(int, char**);
};

const Subcommand subcommands[] = {
    {"info", runInfoCommand},
    {"replay-match", runReplayMatchCommand},
    {"replay", runReplayCommand},
    {"wiring", runWiringCommand},
    {"signatures", runSignaturesCommand},
#ifdef LIHIR_WITH_ANTENNA
    {"antenna", runAntennaCommand},
#endif
#ifdef LIHIR_WITH_VIAS
    {"vias", runViasCommand},
#endif
#ifdef LIHIR_WITH_FILL
    {"fill", runFillCommand},
#endif
#ifdef LIHIR_WITH_CA
    {"ca", runCaCommand},
#endif
};

void printUsage() {
  std::cerr << "usage: lihir-engine <subcommand> [options]\nsubcommands:";
  for (const Subcommand& subcommand : subcommands) std::cerr << " " << subcommand.name;
  std::cerr << "\n";
}

}  // namespace
}  // namespace lihir

int main(int argc, char** argv) {
  if (argc < 2) {
    lihir::printUsage();
    return 1;
  }
  for (const lihir::Subcommand& subcommand : lihir::subcommands) {
    if (std::strcmp(argv[1], subcommand.name) != 0) continue;
    try {
      return subcommand.run(argc - 1, argv + 1);
    } catch (const lihir::InputError& error) {
      std::cerr << "lihir-engine " << subcommand.name << ": " << error.what() << "\n";
      return 2;
    }
  }
  std::cerr << "lihir-engine: unknown subcommand '" << argv[1] << "'\n";
  lihir::printUsage();
  return 1;
}
