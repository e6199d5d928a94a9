#include "core/changes.h"

#include <algorithm>
#include <cctype>
#include <cstdio>
#include <filesystem>
#include <fstream>
#include <limits>
#include <memory>
#include <optional>
#include <set>
#include <sstream>
#include <tuple>

#include "core/lexer.h"
#include "core/text.h"

namespace lihir {

namespace {

std::string orNone(const std::string& text) { return text.empty() ? "-" : text; }

std::string rectText(const Rect& rect, Coord units) {
  return formatMicrons(rect.xlo, units) + "," + formatMicrons(rect.ylo, units) + "," + formatMicrons(rect.xhi, units) +
         "," + formatMicrons(rect.yhi, units);
}

std::string rectsText(const std::vector<Rect>& rects, Coord units) {
  if (rects.empty()) return "-";
  std::string text;
  for (const Rect& rect : rects) text += (text.empty() ? "" : ";") + rectText(rect, units);
  return text;
}

Rect parseRect(const TextReader& reader, const std::string& text, Coord units) {
  std::vector<std::string> parts = splitOn(text, ',');
  if (parts.size() != 4) reader.fail("expected xlo,ylo,xhi,yhi, found '" + text + "'");
  Rect rect{parseMicrons(reader, parts[0], units), parseMicrons(reader, parts[1], units),
            parseMicrons(reader, parts[2], units), parseMicrons(reader, parts[3], units)};
  if (rect.xhi < rect.xlo || rect.yhi < rect.ylo) reader.fail("rectangle '" + text + "' has its corners swapped");
  return rect;
}

std::vector<Rect> parseRects(const TextReader& reader, const std::string& text, Coord units) {
  std::vector<Rect> rects;
  if (text == "-") return rects;
  for (const std::string& part : splitOn(text, ';')) rects.push_back(parseRect(reader, part, units));
  return rects;
}

Orient parseOrientField(const TextReader& reader, const std::string& text) {
  try {
    return parseOrient(text);
  } catch (const InputError& error) {
    reader.fail(error.what());
  }
}

void requireName(const TextReader& reader, const std::string& text, const char* what) {
  if (text.empty() || text == "-") reader.fail(std::string("empty ") + what);
}

}  // namespace

std::string changeKindName(ChangeKind kind) {
  switch (kind) {
    case ChangeKind::Diode: return "diode";
    case ChangeKind::Jump: return "jump";
    case ChangeKind::Via: return "via";
    case ChangeKind::Decap: return "decap";
    case ChangeKind::Fill: return "fill";
    case ChangeKind::Wiring: return "wiring";
    case ChangeKind::TakenBack: return "taken_back";
    case ChangeKind::Refused: return "refused";
  }
  return "via";
}

bool learnedKind(ChangeKind kind) { return kind == ChangeKind::TakenBack || kind == ChangeKind::Refused; }

// READER

namespace {

// Fields of each edit record after its name, by list version
size_t editFields(ChangeKind kind, int version) {
  bool third = version >= 3;
  switch (kind) {
    case ChangeKind::Diode: return third ? 12 : 10;
    case ChangeKind::Jump: return third ? 9 : 7;
    case ChangeKind::Via: return third ? 8 : 7;
    case ChangeKind::Decap: return 7;
    case ChangeKind::Fill: return 5;
    case ChangeKind::Wiring: return 4;
    default: return 0;
  }
}

bool editKindOf(const std::string& name, int version, ChangeKind& kind) {
  static const std::map<std::string, ChangeKind> kinds{{"diode", ChangeKind::Diode}, {"jump", ChangeKind::Jump},
                                                       {"via", ChangeKind::Via},     {"decap", ChangeKind::Decap},
                                                       {"fill", ChangeKind::Fill},   {"wiring", ChangeKind::Wiring}};
  auto found = kinds.find(name);
  if (found == kinds.end() || (found->second == ChangeKind::Wiring && version < 2)) return false;
  kind = found->second;
  return true;
}

// One edit record from its fields, the record name first
ChangeRecord parseEdit(const TextReader& reader, const std::vector<std::string>& f, ChangeKind kind, int version,
                       Coord units) {
  ChangeRecord change;
  change.kind = kind;
  change.line = reader.number();
  bool third = version >= 3;
  auto gate = [&](size_t master, size_t box) {
    if (!third) return;
    if (f[master] != "-") change.gateMaster = f[master];
    if (f[box] != "-") change.gateBox = parseRect(reader, f[box], units);
  };
  if (kind == ChangeKind::Diode) {
    change.net = f[1];
    change.signature = f[2];
    change.gateInstance = f[3];
    change.gatePin = f[4];
    change.diodeCell = f[5];
    change.diodeInstance = f[6];
    change.at = {parseMicrons(reader, f[7], units), parseMicrons(reader, f[8], units)};
    change.orient = parseOrientField(reader, f[9]);
    if (f[10] != "-") change.replacedFillers = splitOn(f[10], ',');
    gate(11, 12);
    requireName(reader, change.gateInstance, "gate instance");
    requireName(reader, change.diodeInstance, "diode instance");
  } else if (kind == ChangeKind::Jump) {
    change.net = f[1];
    change.signature = f[2];
    change.gateInstance = f[3];
    change.gatePin = f[4];
    change.fromLayer = f[5];
    change.toLayer = f[6];
    change.guides = parseRects(reader, f[7], units);
    gate(8, 9);
    requireName(reader, change.gateInstance, "gate instance");
  } else if (kind == ChangeKind::Via) {
    change.net = f[1];
    change.signature = f[2];
    change.cutLayer = f[3];
    change.at = {parseMicrons(reader, f[4], units), parseMicrons(reader, f[5], units)};
    change.oldVia = f[6];
    change.newVia = f[7];
    if (third && f[8] != "-") change.joins = f[8];
    requireName(reader, change.oldVia, "old via");
    requireName(reader, change.newVia, "new via");
  } else if (kind == ChangeKind::Decap) {
    change.fillerInstance = f[1];
    change.fillerCell = f[2];
    change.decapCell = f[3];
    change.decapInstance = f[4];
    change.at = {parseMicrons(reader, f[5], units), parseMicrons(reader, f[6], units)};
    change.orient = parseOrientField(reader, f[7]);
    requireName(reader, change.fillerInstance, "filler instance");
    requireName(reader, change.decapInstance, "decap instance");
  } else if (kind == ChangeKind::Fill) {
    change.layer = f[1];
    change.window = parseRect(reader, f[2], units);
    change.digest = f[3];
    long long count = reader.integer(f[4], "shape count");
    change.shapes = parseRects(reader, f[5], units);
    if (count != (long long)change.shapes.size())
      reader.fail("shape count " + f[4] + " differs from the " + std::to_string(change.shapes.size()) + " shapes given");
    requireName(reader, change.layer, "layer");
  } else {
    change.net = f[1];
    change.signature = f[2];
    change.pins = f[3];
    change.routing = f[4];
    requireName(reader, change.pins, "pin digest");
    if (change.routing.compare(0, 2, "+ ") != 0) reader.fail("wiring of " + change.net + " does not start with '+ '");
  }
  if (kind == ChangeKind::Diode || kind == ChangeKind::Jump || kind == ChangeKind::Via || kind == ChangeKind::Wiring) {
    requireName(reader, change.net, "net");
    requireName(reader, change.signature, "signature");
  }
  return change;
}

std::string slackText(double value) {
  char buffer[32];
  std::snprintf(buffer, sizeof buffer, "%.4f", value);
  return buffer;
}

}  // namespace

ChangeList readChanges(const std::string& path) {
  TextReader reader(path);
  int version = reader.expectHeader("changes", 1, kChangesVersion);
  ChangeList changes;
  changes.version = version;
  bool haveDesign = false, haveUnits = false;

  while (reader.next()) {
    std::vector<std::string> f = reader.tabFields();
    const std::string& record = f[0];
    auto fields = [&](size_t count) {
      if (f.size() != count + 1)
        reader.fail(record + " takes " + std::to_string(count) + " fields, found " + std::to_string(f.size() - 1));
    };
    auto needHeader = [&]() {
      if (!haveDesign || !haveUnits) reader.fail("record before the design and units lines");
    };

    if (record == "design") {
      fields(1);
      if (haveDesign || !changes.records.empty()) reader.fail("design line out of place");
      requireName(reader, f[1], "design name");
      changes.design = f[1];
      haveDesign = true;
      continue;
    }
    if (record == "units") {
      fields(1);
      if (haveUnits || !changes.records.empty()) reader.fail("units line out of place");
      long long units = reader.integer(f[1], "database units per micron");
      if (units <= 0) reader.fail("units must be positive");
      changes.units = Coord(units);
      haveUnits = true;
      continue;
    }

    needHeader();
    if (record == "viadef") {
      fields(2);
      ChangeViaDef via;
      via.line = reader.number();
      via.name = f[1];
      requireName(reader, via.name, "via name");
      for (const std::string& shape : splitOn(f[2], ';')) {
        size_t comma = shape.find(',');
        if (comma == std::string::npos || comma == 0) reader.fail("via shape '" + shape + "' has no layer");
        via.shapes.push_back({shape.substr(0, comma), parseRect(reader, shape.substr(comma + 1), changes.units)});
      }
      changes.viaDefs.push_back(std::move(via));
      continue;
    }

    // LEARNED RECORDS
    // The evidence comes first, then the edit as its own record would give it.
    if ((record == "taken_back" || record == "refused") && version >= 3) {
      bool taken = record == "taken_back";
      size_t head = taken ? 6 : 4;
      ChangeKind kind;
      if (f.size() < head + 2 || !editKindOf(f[head + 1], version, kind) || kind == ChangeKind::Wiring)
        reader.fail(record + " needs " + std::to_string(head) + " fields of evidence and a diode, jump, via, decap or "
                    "fill record after them");
      if (f.size() != head + 2 + editFields(kind, version))
        reader.fail(record + " of a " + f[head + 1] + " takes " + std::to_string(head + 1 + editFields(kind, version)) +
                    " fields, found " + std::to_string(f.size() - 1));
      LearnedEvidence evidence;
      if (taken) {
        evidence.side = f[1];
        if (evidence.side != "setup" && evidence.side != "hold") reader.fail("side must be setup or hold");
        evidence.endpoint = f[2];
        evidence.slack = reader.number(f[3], "slack");
        evidence.lost = reader.number(f[4], "slack lost");
        evidence.net = f[5];
        evidence.signature = f[6];
        requireName(reader, evidence.endpoint, "endpoint");
        requireName(reader, evidence.net, "net");
        requireName(reader, evidence.signature, "signature");
      } else {
        evidence.rule = f[1];
        evidence.layer = f[2];
        evidence.box = parseRect(reader, f[3], changes.units);
        if (f[4] != "own" && f[4] != "other") reader.fail("the flagged net must be own or other, found '" + f[4] + "'");
        evidence.own = f[4] == "own";
        requireName(reader, evidence.rule, "rule");
        requireName(reader, evidence.layer, "layer");
      }
      std::vector<std::string> edit(f.begin() + long(head) + 1, f.end());
      ChangeRecord change;
      change.kind = taken ? ChangeKind::TakenBack : ChangeKind::Refused;
      change.line = reader.number();
      change.evidence = evidence;
      change.edit = std::make_shared<ChangeRecord>(parseEdit(reader, edit, kind, version, changes.units));
      change.net = change.edit->net;
      change.signature = change.edit->signature;
      changes.records.push_back(std::move(change));
      continue;
    }

    ChangeKind kind;
    if (!editKindOf(record, version, kind)) reader.fail("unknown record '" + record + "'");
    fields(editFields(kind, version));
    changes.records.push_back(parseEdit(reader, f, kind, version, changes.units));
  }
  if (!haveDesign || !haveUnits) throw InputError(path + ": missing the design or units line");
  return changes;
}

// WRITER

namespace {

std::vector<std::string> editText(const ChangeRecord& change, Coord units) {
  std::vector<std::string> f{changeKindName(change.kind)};
  auto gate = [&]() {
    f.push_back(orNone(change.gateMaster));
    f.push_back(change.gateBox ? rectText(*change.gateBox, units) : "-");
  };
  switch (change.kind) {
    case ChangeKind::Diode: {
      std::string fillers;
      for (const std::string& filler : change.replacedFillers) fillers += (fillers.empty() ? "" : ",") + filler;
      f.insert(f.end(), {change.net, change.signature, change.gateInstance, change.gatePin, change.diodeCell,
                         change.diodeInstance, formatMicrons(change.at.x, units), formatMicrons(change.at.y, units),
                         orientName(change.orient), orNone(fillers)});
      gate();
      break;
    }
    case ChangeKind::Jump:
      f.insert(f.end(), {change.net, change.signature, change.gateInstance, change.gatePin, change.fromLayer,
                         change.toLayer, rectsText(change.guides, units)});
      gate();
      break;
    case ChangeKind::Via:
      f.insert(f.end(), {change.net, change.signature, change.cutLayer, formatMicrons(change.at.x, units),
                         formatMicrons(change.at.y, units), change.oldVia, change.newVia, orNone(change.joins)});
      break;
    case ChangeKind::Decap:
      f.insert(f.end(), {change.fillerInstance, change.fillerCell, change.decapCell, change.decapInstance,
                         formatMicrons(change.at.x, units), formatMicrons(change.at.y, units),
                         orientName(change.orient)});
      break;
    case ChangeKind::Fill:
      f.insert(f.end(), {change.layer, rectText(change.window, units), change.digest,
                         std::to_string(change.shapes.size()), rectsText(change.shapes, units)});
      break;
    case ChangeKind::Wiring:
      f.insert(f.end(), {change.net, change.signature, change.pins, change.routing});
      break;
    case ChangeKind::TakenBack:
    case ChangeKind::Refused: {
      if (!change.evidence || !change.edit) throw InputError("a learned record without its evidence or edit");
      const LearnedEvidence& evidence = *change.evidence;
      if (change.kind == ChangeKind::TakenBack)
        f.insert(f.end(), {evidence.side, evidence.endpoint, slackText(evidence.slack), slackText(evidence.lost),
                           evidence.net, evidence.signature});
      else
        f.insert(f.end(), {evidence.rule, evidence.layer, rectText(evidence.box, units), evidence.own ? "own" : "other"});
      std::vector<std::string> edit = editText(*change.edit, units);
      f.insert(f.end(), edit.begin(), edit.end());
      break;
    }
  }
  return f;
}

}  // namespace

void writeChanges(const ChangeList& changes, const std::string& path) {
  std::string out = "#lihir changes " + std::to_string(kChangesVersion) + "\ndesign\t" + changes.design + "\nunits\t" +
                    std::to_string(changes.units) + "\n";
  Coord units = changes.units;
  for (const ChangeViaDef& via : changes.viaDefs) {
    std::string shapes;
    for (const auto& [layer, rect] : via.shapes)
      shapes += (shapes.empty() ? "" : ";") + layer + "," + rectText(rect, units);
    out += "viadef\t" + via.name + "\t" + shapes + "\n";
  }
  for (const ChangeRecord& change : changes.records) {
    std::vector<std::string> f = editText(change, units);
    for (size_t i = 0; i < f.size(); ++i) {
      if (f[i].empty() || f[i].find_first_of("\t\n") != std::string::npos)
        throw InputError("change record field '" + f[i] + "' is empty or holds a tab or line break");
      out += (i ? "\t" : "") + f[i];
    }
    out += "\n";
  }
  std::ofstream stream(path, std::ios::binary);
  if (!stream) throw InputError(path + ": cannot open for writing");
  stream << out;
  if (!stream) throw InputError(path + ": write failed");
}

// WIRING OF JUMPED NETS

namespace {

bool isRoutingKeyword(std::string_view text) {
  return text == "ROUTED" || text == "FIXED" || text == "COVER" || text == "NOSHIELD";
}

std::vector<std::string> wordsOf(const std::string& text, const std::string& what) {
  Lexer lexer(text, what);
  std::vector<std::string> words;
  Token token;
  while (lexer.next(token)) words.emplace_back(token.text);
  return words;
}

}  // namespace

std::string pinDigest(const Technology& tech, const Design& design, int net, const std::vector<NewComponent>& added) {
  const Net& target = design.nets[size_t(net)];
  std::vector<std::string> lines;
  auto add = [&](const PinShape& shape, const Rect& rect) {
    lines.push_back(tech.layers[size_t(shape.layer)].name + "\t" + std::to_string(rect.xlo) + "\t" +
                    std::to_string(rect.ylo) + "\t" + std::to_string(rect.xhi) + "\t" + std::to_string(rect.yhi) + "\n");
  };
  auto addPin = [&](const Macro& master, const std::string& pin, Point origin, Orient orient) {
    int index = master.pinIndex(pin);
    if (index < 0) return;
    for (const PinShape& shape : master.pins[size_t(index)].shapes)
      add(shape, transform(shape.rect, master.width, master.height, origin, orient));
  };
  for (const NetPin& pin : target.pins) {
    if (pin.component < 0) continue;
    const Component& component = design.components[size_t(pin.component)];
    addPin(tech.macros[size_t(component.macro)], pin.pin, component.origin, component.orient);
  }
  for (const IoPin& pin : design.ioPins)
    if (pin.net == target.name)
      for (const PinShape& shape : pin.shapes) add(shape, shape.rect);
  for (const NewComponent& component : added)
    for (const auto& [pin, name] : component.connections)
      if (name == target.name) addPin(tech.macros[size_t(tech.macro(component.macro))], pin, component.origin,
                                      component.orient);
  std::sort(lines.begin(), lines.end());
  std::string text;
  for (const std::string& line : lines) text += line;
  return fnv1aHex(text);
}

std::string netRouting(const Design& design, int net) {
  const Net& target = design.nets[size_t(net)];
  std::vector<std::string> words = wordsOf(design.statements[target.statement].text, "net " + target.name);
  std::string routing;
  bool inside = false;
  for (size_t i = 0; i < words.size() && words[i] != ";"; ++i) {
    if (words[i] == "+") inside = i + 1 < words.size() && isRoutingKeyword(words[i + 1]);
    if (inside) routing += (routing.empty() ? "" : " ") + words[i];
  }
  return routing;
}

std::map<std::string, std::string> recordWiring(ChangeList& changes, const Technology& tech, const Design& design,
                                                const std::set<std::string>& lefVias) {
  changes.records.erase(std::remove_if(changes.records.begin(), changes.records.end(),
                                       [](const ChangeRecord& record) { return record.kind == ChangeKind::Wiring; }),
                        changes.records.end());

  // Rerouted nets in the order of their first jump or diode, and the swaps on them to undo
  std::vector<const ChangeRecord*> jumps;
  std::set<std::string> jumped;
  std::map<std::string, std::vector<ViaSwap>> undo;
  for (const ChangeRecord& record : changes.records) {
    if ((record.kind == ChangeKind::Jump || record.kind == ChangeKind::Diode) && jumped.insert(record.net).second)
      jumps.push_back(&record);
    if (record.kind == ChangeKind::Via) undo[record.net].push_back({record.net, record.at, record.newVia, record.oldVia});
  }

  std::set<std::string> carried;
  for (const ChangeViaDef& via : changes.viaDefs) carried.insert(via.name);
  std::map<std::string, std::string> skipped;
  std::vector<ChangeRecord> wiring;
  for (const ChangeRecord* jump : jumps) {
    int net = design.net(jump->net);
    if (net < 0 || design.nets[size_t(net)].special) {
      skipped[jump->net] = "not a regular net of the layout";
      continue;
    }
    // A layout that does not hold the diode is not the one that the list was finished on.
    if (jump->kind == ChangeKind::Diode) {
      int diode = design.component(jump->diodeInstance);
      bool joined = false;
      for (const NetPin& pin : design.nets[size_t(net)].pins) joined = joined || pin.component == diode;
      if (diode < 0 || !joined) {
        skipped[jump->net] = "the diode " + jump->diodeInstance + " is not on the net";
        continue;
      }
    }
    std::vector<std::string> words = wordsOf(design.statements[design.nets[size_t(net)].statement].text, jump->net);
    // The widths of a nondefault rule and the shield's net are not part of the routing options.
    if (std::count(words.begin(), words.end(), "NONDEFAULTRULE") || std::count(words.begin(), words.end(), "SHIELD")) {
      skipped[jump->net] = "a nondefault rule or shield";
      continue;
    }
    std::string routing = netRouting(design, net);
    if (routing.empty()) {
      skipped[jump->net] = "no wiring";
      continue;
    }
    auto swaps = undo.find(jump->net);
    if (swaps != undo.end()) {
      try {
        routing = swapVias(tech, routing, swaps->second, jump->net);
      } catch (const InputError& error) {
        skipped[jump->net] = std::string("its swaps cannot be undone: ") + error.what();
        continue;
      }
    }

    ChangeRecord record;
    record.kind = ChangeKind::Wiring;
    record.net = jump->net;
    record.signature = jump->signature;
    record.pins = pinDigest(tech, design, net);
    record.routing = routing;
    wiring.push_back(record);

    for (const std::string& word : wordsOf(routing, jump->net)) {
      auto via = tech.viaByName.find(word);
      if (via == tech.viaByName.end() || lefVias.count(word) || !carried.insert(word).second) continue;
      ChangeViaDef definition;
      definition.name = word;
      for (const ViaShape& shape : tech.vias[size_t(via->second)].shapes)
        definition.shapes.push_back({tech.layers[size_t(shape.layer)].name, shape.rect});
      changes.viaDefs.push_back(definition);
    }
  }
  changes.records.insert(changes.records.end(), wiring.begin(), wiring.end());
  return skipped;
}

// SIGNATURES

std::string fnv1aHex(const std::string& text) {
  uint64_t hash = 14695981039346656037ull;
  for (unsigned char c : text) {
    hash ^= c;
    hash *= 1099511628211ull;
  }
  char buffer[24];
  std::snprintf(buffer, sizeof buffer, "%016llx", static_cast<unsigned long long>(hash));
  return buffer;
}

bool isGeneratedInstanceName(const std::string& name) {
  // Only the last hierarchy level counts, because the hierarchical flow numbers the levels below a module
  size_t slash = name.rfind('/');
  std::string leaf = slash == std::string::npos ? name : name.substr(slash + 1);
  if (leaf.empty()) return true;
  if (leaf[0] == '$') return true;

  // _123_ from synthesis
  if (leaf.size() > 2 && leaf.front() == '_' && leaf.back() == '_' &&
      std::all_of(leaf.begin() + 1, leaf.end() - 1, [](unsigned char c) { return std::isdigit(c); }))
    return true;

  // <owner>_<n> tie cells of the flow, seen as a double underscore before the number
  size_t digits = leaf.find_last_not_of("0123456789");
  if (digits != std::string::npos && digits + 1 < leaf.size() && digits >= 1 && leaf[digits] == '_' &&
      leaf[digits - 1] == '_')
    return true;

  static const char* const flowPrefixes[] = {"clkbuf_", "clkload",    "rebuffer", "split",     "wire",
                                             "max_cap", "max_length", "ANTENNA",  "hold",      "input",
                                             "output",  "fanout",     "place",    "load_slew", "delaybuf",
                                             "lihir_",  "FILLER_",    "TAP_",     "PHY_",      "tie"};
  for (const char* prefix : flowPrefixes)
    if (leaf.compare(0, std::char_traits<char>::length(prefix), prefix) == 0) return true;
  return false;
}

NetSignatures computeSignatures(const Technology& tech, const Design& design) {
  NetSignatures result;
  size_t netCount = design.nets.size();
  result.byNet.resize(netCount);
  result.ambiguous.assign(netCount, 0);

  // Antenna diodes are no logic, and leaving them out keeps a net's signature when a diode is added or moved.
  std::vector<char> counted(design.components.size());
  for (size_t c = 0; c < design.components.size(); ++c)
    counted[c] = tech.macros[size_t(design.components[c].macro)].macroClass != "CORE ANTENNACELL";

  // Signal nets on each pin of each component
  std::vector<char> signal(netCount);
  std::vector<std::vector<std::pair<std::string, int>>> pinNets(design.components.size());
  for (size_t n = 0; n < netCount; ++n) {
    const Net& net = design.nets[n];
    if (net.special || net.isSupply()) continue;
    signal[n] = 1;
    for (const NetPin& pin : net.pins)
      if (pin.component >= 0 && counted[size_t(pin.component)]) pinNets[size_t(pin.component)].push_back({pin.pin, int(n)});
  }
  for (auto& pins : pinNets) std::sort(pins.begin(), pins.end());

  // The flow names a tie cell after the instance that it feeds, with a number of its own (u_queue_649 for the SRAM
  // u_queue), so a name that is another instance's name and a number is generated too.
  std::vector<char> generated(design.components.size());
  for (size_t c = 0; c < design.components.size(); ++c) {
    const std::string& name = design.components[c].name;
    size_t digits = name.find_last_not_of("0123456789");
    bool numbered = digits != std::string::npos && digits + 1 < name.size() && digits > 0 && name[digits] == '_' &&
                    design.component(name.substr(0, digits)) >= 0;
    generated[c] = isGeneratedInstanceName(name) || numbered;
  }

  auto role = [&](int component, const std::string& pin) {
    const Macro& master = tech.macros[size_t(design.components[size_t(component)].macro)];
    int index = master.pinIndex(pin);
    std::string direction = index < 0 ? "" : master.pins[size_t(index)].direction;
    return direction == "OUTPUT" ? "out" : direction == "INPUT" ? "in" : "io";
  };

  // LEVEL 0
  // A generated instance is known by the stable pins one net beyond its other pins. Each of them carries the side
  // it lies on, so that the nets at the input and the output of one generated cell differ.
  auto anchor = [&](int component, const std::string& ownPin) {
    const Component& instance = design.components[size_t(component)];
    if (!generated[size_t(component)]) return instance.name;
    std::set<std::string> neighbours;
    for (const auto& [pin, net] : pinNets[size_t(component)]) {
      if (pin == ownPin) continue;
      for (const NetPin& other : design.nets[size_t(net)].pins)
        if (other.component >= 0 && other.component != component && counted[size_t(other.component)] &&
            !generated[size_t(other.component)])
          neighbours.insert(std::string(role(component, pin)) + ":" + design.components[size_t(other.component)].name +
                            "/" + other.pin);
    }
    if (neighbours.empty()) return std::string("*");
    std::string text;
    for (const std::string& name : neighbours) text += (text.empty() ? "" : ",") + name;
    return text;
  };

  std::vector<std::string> colour(netCount);
  for (size_t n = 0; n < netCount; ++n) {
    if (!signal[n]) continue;
    std::vector<std::string> terms;
    for (const NetPin& pin : design.nets[n].pins) {
      if (pin.component < 0) {
        terms.push_back("PIN/" + pin.pin);
        continue;
      }
      if (!counted[size_t(pin.component)]) continue;
      const Component& component = design.components[size_t(pin.component)];
      terms.push_back(tech.macros[size_t(component.macro)].name + "/" + pin.pin + "@" + anchor(pin.component, pin.pin));
    }
    std::sort(terms.begin(), terms.end());
    std::string text;
    for (const std::string& term : terms) text += term + "\n";
    colour[n] = fnv1aHex(text);
  }

  // REFINEMENT
  // Each level hashes a net's signature of the level below with those of the nets on the other pins of each of its
  // terminals. A net keeps the signature of the first level at which no other net shares it. Every level is kept in
  // the lookup, so that a record signed on a layout where its net was told apart at another level still finds it.
  auto classes = [&](const std::vector<std::string>& colours, std::map<std::string, int>& sizes) {
    sizes.clear();
    for (size_t n = 0; n < netCount; ++n)
      if (signal[n]) ++sizes[colours[n]];
    return sizes.size();
  };
  std::map<std::string, int> sizes;
  size_t count = classes(colour, sizes);
  std::vector<char> settled(netCount);
  auto settle = [&](int level) {
    for (size_t n = 0; n < netCount; ++n) {
      if (!signal[n]) continue;
      result.netsBySignature.insert({colour[n], int(n)});
      if (settled[n]) continue;
      result.byNet[n] = colour[n];
      if (sizes[colour[n]] == 1) settled[n] = 1;
    }
    result.levels = level + 1;
  };
  settle(0);
  for (int level = 1; level <= kSignatureLevels && count < size_t(std::count(signal.begin(), signal.end(), 1)); ++level) {
    std::vector<std::string> next(netCount);
    for (size_t n = 0; n < netCount; ++n) {
      if (!signal[n]) continue;
      std::vector<std::string> terms;
      for (const NetPin& pin : design.nets[n].pins) {
        if (pin.component < 0) {
          terms.push_back("PIN/" + pin.pin);
          continue;
        }
        if (!counted[size_t(pin.component)]) continue;
        const Component& component = design.components[size_t(pin.component)];
        std::string term = tech.macros[size_t(component.macro)].name + "/" + pin.pin + "(";
        for (const auto& [other, net] : pinNets[size_t(pin.component)])
          if (other != pin.pin) term += other + "=" + colour[size_t(net)] + ",";
        terms.push_back(term + ")");
      }
      std::sort(terms.begin(), terms.end());
      std::string text = "level " + std::to_string(level) + "\n" + colour[n] + "\n";
      for (const std::string& term : terms) text += term + "\n";
      next[n] = fnv1aHex(text);
    }
    size_t refined = classes(next, sizes);
    colour = std::move(next);
    if (refined == count) break;
    count = refined;
    settle(level);
  }
  for (size_t n = 0; n < netCount; ++n)
    if (signal[n] && !settled[n]) result.ambiguous[n] = 1;
  return result;
}

std::string fillDigest(const Technology& tech, const ShapeIndex& index, int layer, const Rect& window,
                       const std::set<int>& leaveOut, const std::vector<Rect>& extra) {
  std::set<int> ids;
  index.grid.query(layer, window, [&](int id) { ids.insert(id); });
  std::vector<Rect> rects;
  for (int id : ids) {
    const ShapeRef& shape = index.shapes[size_t(id)];
    if (shape.kind == ShapeKind::Fill || shape.layer != layer || !shape.rect.touches(window)) continue;
    if ((shape.kind == ShapeKind::Pin || shape.kind == ShapeKind::Obstruction) && leaveOut.count(shape.owner)) continue;
    rects.push_back(shape.rect);
  }
  for (const Rect& rect : extra)
    if (rect.touches(window)) rects.push_back(rect);
  std::sort(rects.begin(), rects.end(), [](const Rect& a, const Rect& b) {
    if (a.xlo != b.xlo) return a.xlo < b.xlo;
    if (a.ylo != b.ylo) return a.ylo < b.ylo;
    if (a.xhi != b.xhi) return a.xhi < b.xhi;
    return a.yhi < b.yhi;
  });
  std::string text;
  const std::string& name = tech.layers[size_t(layer)].name;
  for (const Rect& rect : rects)
    text += name + "\t" + std::to_string(rect.xlo) + "\t" + std::to_string(rect.ylo) + "\t" + std::to_string(rect.xhi) +
            "\t" + std::to_string(rect.yhi) + "\n";
  return fnv1aHex(text);
}

std::string cellDigest(const Technology& tech, const Design& design, const Rect& window) {
  std::vector<std::string> lines;
  for (const Component& component : design.components) {
    Rect box = component.bounds(tech);
    if (!box.touches(window)) continue;
    lines.push_back(tech.macros[size_t(component.macro)].name + "\t" + orientName(component.orient) + "\t" +
                    std::to_string(box.xlo) + "\t" + std::to_string(box.ylo) + "\t" + std::to_string(box.xhi) + "\t" +
                    std::to_string(box.yhi) + "\n");
  }
  std::sort(lines.begin(), lines.end());
  std::string text;
  for (const std::string& line : lines) text += line;
  return fnv1aHex(text);
}

std::string namedCellDigest(const Technology& tech, const Design& design, const Rect& window,
                            const std::function<std::string(int)>& nameOf) {
  std::vector<std::string> lines;
  for (size_t c = 0; c < design.components.size(); ++c) {
    Rect box = design.components[c].bounds(tech);
    if (!box.touches(window)) continue;
    lines.push_back(nameOf(int(c)) + "\t" + std::to_string(box.xlo) + "\t" + std::to_string(box.ylo) + "\t" +
                    std::to_string(box.xhi) + "\t" + std::to_string(box.yhi) + "\n");
  }
  std::sort(lines.begin(), lines.end());
  std::string text;
  for (const std::string& line : lines) text += line;
  return fnv1aHex(text);
}

std::string listCellDigest(const ChangeList& changes, const Technology& tech, const Design& design, const Rect& window) {
  if (changes.version >= 3) return cellDigest(tech, design, window);
  return namedCellDigest(tech, design, window, [&](int c) { return design.components[size_t(c)].name; });
}

Rect pinExtent(const Technology& tech, const Component& component, const std::string& pin) {
  const Macro& master = tech.macros[size_t(component.macro)];
  Rect box = component.bounds(tech);
  int index = master.pinIndex(pin);
  if (index < 0 || master.pins[size_t(index)].shapes.empty()) return box;
  bool first = true;
  for (const PinShape& shape : master.pins[size_t(index)].shapes) {
    Rect rect = transform(shape.rect, master.width, master.height, component.origin, component.orient);
    box = first ? rect : Rect{std::min(box.xlo, rect.xlo), std::min(box.ylo, rect.ylo), std::max(box.xhi, rect.xhi),
                              std::max(box.yhi, rect.yhi)};
    first = false;
  }
  return box;
}

std::string viaJoins(const Technology& tech, const Design& design, int net, const ViaInstance& via) {
  const ViaDef& definition = tech.vias[size_t(via.via)];
  const Net& target = design.nets[size_t(net)];
  auto side = [&](int layer) -> std::string {
    if (layer < 0) return "wire";
    Rect origin{via.at.x, via.at.y, via.at.x, via.at.y};
    std::vector<std::string> found;
    for (const NetPin& pin : target.pins) {
      if (pin.component < 0) continue;
      const Component& component = design.components[size_t(pin.component)];
      const Macro& master = tech.macros[size_t(component.macro)];
      int index = master.pinIndex(pin.pin);
      if (index < 0) continue;
      for (const PinShape& shape : master.pins[size_t(index)].shapes)
        if (shape.layer == layer &&
            transform(shape.rect, master.width, master.height, component.origin, component.orient).touches(origin)) {
          found.push_back(master.name + "/" + pin.pin);
          break;
        }
    }
    for (const IoPin& pin : design.ioPins)
      if (pin.net == target.name)
        for (const PinShape& shape : pin.shapes)
          if (shape.layer == layer && shape.rect.touches(origin)) {
            found.push_back("PIN/" + pin.name);
            break;
          }
    if (found.empty()) return "wire";
    std::sort(found.begin(), found.end());
    std::string text;
    for (const std::string& name : found) text += (text.empty() ? "" : ",") + name;
    return text;
  };
  return side(definition.bottomLayer) + ";" + side(definition.topLayer);
}

// REPLAY

bool cellStage(ChangeKind kind) {
  return kind == ChangeKind::Diode || kind == ChangeKind::Jump || kind == ChangeKind::Wiring;
}

std::string replayOutcomeName(ReplayOutcome outcome) {
  switch (outcome) {
    case ReplayOutcome::Applied: return "applied";
    case ReplayOutcome::Adapted: return "adapted";
    case ReplayOutcome::Dropped: return "dropped";
    case ReplayOutcome::Pending: return "pending";
  }
  return "dropped";
}

namespace {

bool routingLayer(const Technology& tech, const std::string& name) {
  auto found = tech.layerByName.find(name);
  return found != tech.layerByName.end() && tech.layers[size_t(found->second)].type == LayerType::Routing;
}

std::string pointText(Point at, Coord units) {
  return "(" + formatMicrons(at.x, units) + " " + formatMicrons(at.y, units) + ")";
}

std::string windowText(const std::string& layer, const Rect& window, Coord units) {
  return layer + "@" + rectText(window, units);
}

// Box minus hole, as up to four rectangles
std::vector<Rect> subtract(const Rect& box, const Rect& hole) {
  if (!box.overlaps(hole)) return {box};
  std::vector<Rect> parts;
  if (hole.ylo > box.ylo) parts.push_back({box.xlo, box.ylo, box.xhi, hole.ylo});
  if (hole.yhi < box.yhi) parts.push_back({box.xlo, hole.yhi, box.xhi, box.yhi});
  Coord ylo = std::max(box.ylo, hole.ylo), yhi = std::min(box.yhi, hole.yhi);
  if (hole.xlo > box.xlo) parts.push_back({box.xlo, ylo, hole.xlo, yhi});
  if (hole.xhi < box.xhi) parts.push_back({hole.xhi, ylo, box.xhi, yhi});
  return parts;
}

Coord gcellOf(const Technology& tech, const Design& design) {
  for (const Statement& statement : design.statements) {
    size_t at = statement.text.find_first_not_of(" \t\r\n");
    if (at == std::string::npos || statement.text.compare(at, 9, "GCELLGRID") != 0) continue;
    std::istringstream words(statement.text.substr(at));
    std::string word, axis;
    long long origin = 0, count = 0, step = 0;
    words >> word >> axis >> origin >> word >> count >> word >> step;
    if (step > 0 && count > 2) return Coord(step);
  }
  int metal2 = tech.routingLayer(2);
  return 15 * (metal2 >= 0 ? tech.layers[size_t(metal2)].pitch : tech.toDbu(0.48));
}

Rect snapOut(const Rect& rect, const Rect& die, Coord step) {
  auto down = [&](Coord value, Coord origin) { return origin + ((value - origin) / step) * step; };
  Rect snapped{down(rect.xlo, die.xlo), down(rect.ylo, die.ylo), down(rect.xhi - 1, die.xlo) + step,
               down(rect.yhi - 1, die.ylo) + step};
  return snapped.intersection(die);
}

// PLACEMENT OF A DIODE

struct DiodePlace {
  Point origin;
  Orient orient = Orient::N;
  std::vector<int> replaced;          // spare cells under the diode
  std::vector<std::pair<Coord, Coord>> gaps;  // spans of the replaced cells that the diode leaves, in x
  Coord y = 0;
};

class Sites {
 public:
  Sites(const Technology& tech, const Design& design, const Policy& policy) : tech_(tech), design_(design) {
    for (size_t c = 0; c < design.components.size(); ++c) {
      const Component& component = design.components[c];
      const std::string& master = tech.macros[size_t(component.macro)].name;
      spare_.push_back((policy.isFillerCell(master) || policy.isDecapCell(master)) &&
                       !policy.dontTouchCells.count(component.name));
    }
  }

  void take(int component) { taken_.insert(component); }
  void reserve(const Rect& box) { reserved_.push_back(box); }

  // The diode fits when every cell under its box is a spare one, the box lies on a row's sites and no blockage or
  // diode placed before it overlaps it. A spare cell only partly under the diode leaves a gap for new fillers.
  bool fits(const Macro& diode, Point origin, Orient orient, DiodePlace& place,
            const std::vector<int>* nearby = nullptr) const {
    Rect box{origin.x, origin.y, origin.x + diode.width, origin.y + diode.height};
    bool onRow = false;
    for (const Row& row : design_.rows) {
      if (row.origin.y != origin.y || row.stepX <= 0) continue;
      Coord offset = origin.x - row.origin.x;
      if (offset >= 0 && offset % row.stepX == 0 && box.xhi <= row.origin.x + row.stepX * row.countX &&
          (row.orient == orient || (row.orient == Orient::N && orient == Orient::FN) ||
           (row.orient == Orient::FS && orient == Orient::S)))
        onRow = true;
    }
    if (!onRow) return false;
    for (const Blockage& blockage : design_.blockages)
      if (blockage.layer < 0 && blockage.rect.overlaps(box)) return false;
    for (const Rect& other : reserved_)
      if (other.overlaps(box)) return false;
    place = DiodePlace{origin, orient, {}, {}, origin.y};
    size_t count = nearby ? nearby->size() : design_.components.size();
    for (size_t i = 0; i < count; ++i) {
      size_t c = nearby ? size_t((*nearby)[i]) : i;
      const Component& component = design_.components[c];
      if (component.status == PlacementStatus::Unplaced) continue;
      Rect bounds = component.bounds(tech_);
      if (!bounds.overlaps(box)) continue;
      if (!spare_[c] || taken_.count(int(c)) || bounds.ylo != box.ylo || bounds.yhi != box.yhi) return false;
      place.replaced.push_back(int(c));
      if (bounds.xlo < box.xlo) place.gaps.push_back({bounds.xlo, box.xlo});
      if (bounds.xhi > box.xhi) place.gaps.push_back({box.xhi, bounds.xhi});
    }
    return true;
  }

  // The legal place nearest to the wanted one within the box, on the sites of the rows that the box meets
  bool nearest(const Macro& diode, const Rect& area, Point wanted, DiodePlace& best) const {
    std::vector<int> nearby;
    for (size_t c = 0; c < design_.components.size(); ++c)
      if (design_.components[c].bounds(tech_).overlaps(area)) nearby.push_back(int(c));
    Coord bestDistance = -1;
    for (const Row& row : design_.rows) {
      if (row.stepX <= 0 || row.origin.y < area.ylo || row.origin.y + diode.height > area.yhi) continue;
      Orient orient = row.orient;
      for (int site = 0; site < row.countX; ++site) {
        Point origin{row.origin.x + row.stepX * site, row.origin.y};
        if (origin.x < area.xlo || origin.x + diode.width > area.xhi) continue;
        Coord gap = std::llabs(origin.x - wanted.x) + std::llabs(origin.y - wanted.y);
        if (bestDistance >= 0 && gap >= bestDistance) continue;
        DiodePlace place;
        if (!fits(diode, origin, orient, place, &nearby)) continue;
        best = place;
        bestDistance = gap;
      }
    }
    return bestDistance >= 0;
  }

 private:
  const Technology& tech_;
  const Design& design_;
  std::vector<char> spare_;
  std::set<int> taken_;
  std::vector<Rect> reserved_;
};

std::string signalPin(const Macro& master) {
  for (const MacroPin& pin : master.pins)
    if (pin.use == PinUse::Signal) return pin.name;
  return "";
}

std::string freshName(const Design& design, std::set<std::string>& used, const std::string& stem) {
  for (int n = 0;; ++n) {
    std::string name = stem + std::to_string(n);
    if (design.component(name) < 0 && used.insert(name).second) return name;
  }
}

// Closes the spans that a diode leaves with the widest fillers that fit
void closeGaps(const Technology& tech, const Design& design, const Policy& policy, const DiodePlace& place,
               std::set<std::string>& used, Patch& patch) {
  std::vector<std::pair<Coord, std::string>> widths;
  for (const std::string& name : policy.fillerCells) {
    auto found = tech.macroByName.find(name);
    if (found != tech.macroByName.end()) widths.push_back({tech.macros[size_t(found->second)].width, name});
  }
  std::sort(widths.rbegin(), widths.rend());
  for (const auto& [from, to] : place.gaps) {
    Coord x = from;
    for (const auto& [width, name] : widths)
      while (width > 0 && to - x >= width) {
        NewComponent filler;
        filler.name = freshName(design, used, "lihir_replay_fill_");
        filler.macro = name;
        filler.origin = {x, place.y};
        filler.orient = place.orient;
        patch.addedComponents.push_back(filler);
        x += width;
      }
    if (x != to) throw InputError("no filler of the policy closes the gap at x " + std::to_string(x));
  }
}

ReplayEntry entryOf(const ChangeRecord& change) {
  ReplayEntry entry;
  entry.line = change.line;
  entry.kind = change.kind;
  entry.object = change.net.empty() ? "-" : change.net;
  return entry;
}

void drop(ReplayEntry& entry, const std::string& reason, const std::string& detail) {
  entry.outcome = ReplayOutcome::Dropped;
  entry.reason = reason;
  entry.detail = detail;
}

void adapt(ReplayEntry& entry, const std::string& reason, const std::string& detail) {
  entry.outcome = ReplayOutcome::Adapted;
  entry.reason = reason;
  entry.detail = detail;
}

// The spacing of a routing layer at a width and a parallel run, never below its SPACING
Coord spaceAt(const Layer& layer, Coord width, Coord run) {
  if (layer.spacingTable.spacing.empty()) return layer.minSpacing;
  return std::max(layer.minSpacing, layer.spacingTable.lookup(width, run));
}

// The spacing that two shapes of different nets on one layer must keep
Coord requiredSpace(const Layer& layer, const Rect& a, const Rect& b) {
  if (layer.type == LayerType::Cut) return layer.cutSpacing > 0 ? layer.cutSpacing : layer.minSpacing;
  return spaceAt(layer, std::max(std::min(a.width(), a.height()), std::min(b.width(), b.height())), parallelRun(a, b));
}

// The spacing that a shape must keep from a macro's obstruction: the obstruction's own SPACING where its LEF gives
// one, else the table at its DESIGNRULEWIDTH, or as if it were of the layer's width under USEMINSPACING OBS ON, or at
// its drawn width under OFF. The router's checker measures obstructions so.
Coord obstructionSpace(const Technology& tech, const Layer& layer, const Rect& shape, const ShapeRef& obstruction) {
  if (obstruction.spacing >= 0) return obstruction.spacing;
  if (layer.type == LayerType::Cut) return requiredSpace(layer, shape, obstruction.rect);
  Coord width = obstruction.ruleWidth >= 0 ? obstruction.ruleWidth
                : tech.useMinSpacingObs    ? layer.width
                                           : std::min(obstruction.rect.width(), obstruction.rect.height());
  return spaceAt(layer, std::max(width, std::min(shape.width(), shape.height())), parallelRun(shape, obstruction.rect));
}

// The first shape of another net, obstruction or fill that a shape of the wiring comes too near, or the wiring
// taken before it, as a reason; empty when there is none
std::string wiringConflict(const Technology& tech, const Design& design, const ShapeIndex& index, int net,
                           const std::set<int>& replaced, const std::vector<FillShape>& shapes,
                           const std::vector<std::pair<int, FillShape>>& taken) {
  Coord units = design.dbuPerMicron;
  auto reason = [&](const std::string& what, int layer, const Rect& shape, Coord gap) {
    return "its wiring comes " + formatMicrons(gap, units) + " um from " + what + " on " +
           tech.layers[size_t(layer)].name + " at " + pointText({shape.xlo, shape.ylo}, units);
  };
  for (const FillShape& shape : shapes) {
    const Layer& layer = tech.layers[size_t(shape.layer)];
    if (layer.type != LayerType::Routing && layer.type != LayerType::Cut) continue;
    Coord reach = requiredSpace(layer, shape.rect, shape.rect.bloated(tech.toDbu(5))) + 1;
    std::string found;
    index.grid.query(shape.layer, shape.rect.bloated(reach), [&](int id) {
      const ShapeRef& other = index.shapes[size_t(id)];
      if (!found.empty() || other.layer != shape.layer || other.net == net) return;
      if ((other.kind == ShapeKind::Wire || other.kind == ShapeKind::Via) && replaced.count(other.net)) return;
      Coord gap = distance(other.rect, shape.rect);
      Coord space = other.kind == ShapeKind::Obstruction ? obstructionSpace(tech, layer, shape.rect, other)
                                                         : requiredSpace(layer, shape.rect, other.rect);
      if (gap >= space) return;
      std::string what = other.kind == ShapeKind::Obstruction
                             ? "an obstruction of " + design.components[size_t(other.owner)].name
                         : other.kind == ShapeKind::Fill ? std::string("fill")
                         : other.net >= 0                ? design.nets[size_t(other.net)].name
                                                         : std::string("a shape of no net");
      found = reason(what, shape.layer, shape.rect, gap);
    });
    if (!found.empty()) return found;
    for (const auto& [owner, other] : taken) {
      if (owner == net || other.layer != shape.layer) continue;
      Coord gap = distance(other.rect, shape.rect);
      if (gap < requiredSpace(layer, shape.rect, other.rect))
        return reason("the wiring of " + design.nets[size_t(owner)].name, shape.layer, shape.rect, gap);
    }
  }
  return "";
}

// The net's statement with its routing options replaced
std::string withRouting(const Design& design, int net, const std::string& routing) {
  const Net& target = design.nets[size_t(net)];
  std::vector<std::string> words = wordsOf(design.statements[target.statement].text, "net " + target.name);
  std::string head;
  bool inside = false;
  for (size_t i = 0; i < words.size() && words[i] != ";"; ++i) {
    if (words[i] == "+") inside = i + 1 < words.size() && isRoutingKeyword(words[i + 1]);
    if (!inside) head += (head.empty() ? "" : " ") + words[i];
  }
  std::string lines;
  for (const std::string& word : wordsOf(routing, "wiring of " + target.name))
    lines += (word == "NEW" ? "\n      " : lines.empty() ? "" : " ") + word;
  return head + "\n      " + lines + " ;\n";
}

}  // namespace

int matchNet(const std::string& signature, const std::string& name, const Design& design,
             const NetSignatures& signatures, std::string& reason, std::string& detail) {
  auto range = signatures.netsBySignature.equal_range(signature);
  std::vector<int> candidates;
  for (auto it = range.first; it != range.second; ++it) candidates.push_back(it->second);
  if (candidates.empty()) {
    reason = "no_net";
    detail = "signature " + signature + " matches no net";
    return -1;
  }
  if (candidates.size() == 1) return candidates[0];
  for (int candidate : candidates)
    if (design.nets[size_t(candidate)].name == name) return candidate;
  std::sort(candidates.begin(), candidates.end(), [&](int a, int b) {
    return design.nets[size_t(a)].name < design.nets[size_t(b)].name;
  });
  reason = "ambiguous";
  detail = "signature " + signature + " matches " + std::to_string(candidates.size()) + " nets (" +
           design.nets[size_t(candidates[0])].name + ", " + design.nets[size_t(candidates[1])].name +
           (candidates.size() > 2 ? ", ..." : "") + ") and none is " + name;
  return -1;
}

int matchNet(const ChangeRecord& change, const Design& design, const NetSignatures& signatures, std::string& reason,
             std::string& detail) {
  return matchNet(change.signature, change.net, design, signatures, reason, detail);
}

int matchGate(const ChangeRecord& change, const Technology& tech, const Design& design, int net, std::string& reason,
              std::string& detail) {
  const Net& target = design.nets[size_t(net)];
  std::vector<int> candidates;
  for (const NetPin& pin : target.pins) {
    if (pin.component < 0 || pin.pin != change.gatePin) continue;
    const Component& component = design.components[size_t(pin.component)];
    const std::string& master = tech.macros[size_t(component.macro)].name;
    if (master == "" || (!change.gateMaster.empty() && master != change.gateMaster)) continue;
    if (change.gateMaster.empty() && component.name == change.gateInstance) return pin.component;
    candidates.push_back(pin.component);
  }
  std::string gate = (change.gateMaster.empty() ? change.gateInstance : change.gateMaster) + "/" + change.gatePin;
  if (candidates.empty()) {
    reason = "no_gate";
    detail = "no pin " + gate + " on net " + target.name;
    return -1;
  }
  if (candidates.size() == 1) return candidates[0];
  for (int candidate : candidates)
    if (design.components[size_t(candidate)].name == change.gateInstance) return candidate;
  reason = "gate_ambiguous";
  detail = std::to_string(candidates.size()) + " pins " + gate + " on net " + target.name + " and none is " +
           change.gateInstance;
  return -1;
}

void completeChanges(ChangeList& changes, const Technology& tech, const Design& source) {
  auto complete = [&](ChangeRecord& change) {
    int net = change.net.empty() ? -1 : source.net(change.net);
    if ((change.kind == ChangeKind::Diode || change.kind == ChangeKind::Jump) && !change.gateBox) {
      int gate = source.component(change.gateInstance);
      if (gate >= 0) {
        const Component& component = source.components[size_t(gate)];
        change.gateMaster = tech.macros[size_t(component.macro)].name;
        change.gateBox = pinExtent(tech, component, change.gatePin);
      }
    }
    if (change.kind == ChangeKind::Via && change.joins.empty() && net >= 0)
      for (const ViaInstance& via : source.nets[size_t(net)].vias) {
        const std::string& name = tech.vias[size_t(via.via)].name;
        if (via.at == change.at && (name == change.oldVia || name == change.newVia))
          change.joins = viaJoins(tech, source, net, via);
      }
  };
  for (ChangeRecord& change : changes.records) complete(change.edit ? *change.edit : change);
}

void finishedDigests(ChangeList& changes, const Technology& tech, const Design& finished) {
  std::unique_ptr<ShapeIndex> index;
  for (ChangeRecord& change : changes.records) {
    if (change.kind != ChangeKind::Fill) continue;
    if (!routingLayer(tech, change.layer)) {
      change.digest = cellDigest(tech, finished, change.window);
      continue;
    }
    if (!index) {
      index = std::make_unique<ShapeIndex>();
      index->build(tech, finished);
    }
    change.digest = fillDigest(tech, *index, tech.layerByName.at(change.layer), change.window);
  }
}

std::map<std::string, std::string> resignChanges(ChangeList& changes, const Technology& tech, const Design& source,
                                                 const std::set<std::string>& lefVias) {
  NetSignatures signatures = computeSignatures(tech, source);
  auto resign = [&](const std::string& name, std::string& signature) {
    int net = source.net(name);
    if (net >= 0 && !signatures.byNet[size_t(net)].empty()) signature = signatures.byNet[size_t(net)];
  };
  completeChanges(changes, tech, source);
  for (ChangeRecord& change : changes.records) {
    if (change.edit) {
      if (!change.edit->net.empty()) resign(change.edit->net, change.edit->signature);
      change.signature = change.edit->signature;
      if (change.evidence && !change.evidence->net.empty()) resign(change.evidence->net, change.evidence->signature);
    } else if (!change.net.empty()) {
      resign(change.net, change.signature);
    }
  }
  if (changes.version >= 3) return {};

  finishedDigests(changes, tech, source);
  std::map<std::string, std::string> skipped = recordWiring(changes, tech, source, lefVias);
  // The wiring records taken here are numbered on from the list's last line.
  int line = 0;
  for (const ChangeRecord& change : changes.records) line = std::max(line, change.line);
  for (ChangeRecord& change : changes.records)
    if (change.line == 0) change.line = ++line;
  changes.version = kChangesVersion;
  return skipped;
}

std::vector<ReplayMatch> matchChanges(const ChangeList& changes, const Technology& tech, const Design& design,
                                      const NetSignatures& signatures) {
  if (changes.units != design.dbuPerMicron)
    throw InputError("change list units " + std::to_string(changes.units) + " differ from the design's " +
                     std::to_string(design.dbuPerMicron));

  std::vector<ReplayMatch> matches;
  std::unique_ptr<ShapeIndex> index;
  auto dropped = [](const std::string& reason, const std::string& detail) {
    return ReplayMatch{ReplayOutcome::Dropped, "", reason, detail};
  };

  for (const ChangeRecord& record : changes.records) {
    const ChangeRecord& change = record.edit ? *record.edit : record;
    // DECAP AND FILL
    if (change.kind == ChangeKind::Decap) {
      int filler = design.component(change.fillerInstance);
      if (filler < 0) {
        matches.push_back(dropped("filler_moved", "filler " + change.fillerInstance + " is gone"));
        continue;
      }
      const Component& component = design.components[size_t(filler)];
      auto decap = tech.macroByName.find(change.decapCell);
      Rect box = decap == tech.macroByName.end()
                     ? Rect{}
                     : Rect{change.at.x, change.at.y, change.at.x + tech.macros[size_t(decap->second)].width,
                            change.at.y + tech.macros[size_t(decap->second)].height};
      if (tech.macros[size_t(component.macro)].name != change.fillerCell || !box.contains(component.bounds(tech))) {
        matches.push_back(dropped("filler_moved", "filler " + change.fillerInstance + " changed cell or place"));
        continue;
      }
      if (design.component(change.decapInstance) >= 0) {
        matches.push_back(dropped("instance_exists", "instance " + change.decapInstance + " exists"));
        continue;
      }
      matches.push_back({ReplayOutcome::Applied, "", "", ""});
      continue;
    }
    if (change.kind == ChangeKind::Fill) {
      std::string digest;
      if (routingLayer(tech, change.layer)) {
        if (!index) {
          index = std::make_unique<ShapeIndex>();
          index->build(tech, design);
        }
        digest = fillDigest(tech, *index, tech.layerByName.at(change.layer), change.window);
      } else {
        digest = listCellDigest(changes, tech, design, change.window);
      }
      if (digest != change.digest) {
        matches.push_back({ReplayOutcome::Adapted, "", "replanned", "window digest changed, window to be planned again"});
        continue;
      }
      matches.push_back({ReplayOutcome::Applied, "", "", ""});
      continue;
    }

    // NET BY SIGNATURE
    std::string reason, detail;
    int net = matchNet(change, design, signatures, reason, detail);
    if (net < 0) {
      matches.push_back(dropped(reason, detail));
      continue;
    }
    const Net& target = design.nets[size_t(net)];
    ReplayMatch match{ReplayOutcome::Applied, target.name, "", ""};

    // ANCHORS ON THE NET
    if (change.kind == ChangeKind::Diode || change.kind == ChangeKind::Jump) {
      int gate = matchGate(change, tech, design, net, reason, detail);
      if (gate < 0) {
        matches.push_back(dropped(reason, detail));
        continue;
      }
      if (change.gateBox && !(pinExtent(tech, design.components[size_t(gate)], change.gatePin) == *change.gateBox)) {
        matches.push_back(dropped("gate_moved", "gate pin " + design.components[size_t(gate)].name + "/" +
                                                    change.gatePin + " moved"));
        continue;
      }
    }
    if (change.kind == ChangeKind::Diode && design.component(change.diodeInstance) >= 0) {
      matches.push_back(dropped("instance_exists", "instance " + change.diodeInstance + " exists"));
      continue;
    }
    if (change.kind == ChangeKind::Via) {
      // A via that the layout does not define is defined from the list's own viadef record.
      auto oldVia = tech.viaByName.find(change.oldVia);
      auto newVia = tech.viaByName.find(change.newVia);
      bool carried = std::any_of(changes.viaDefs.begin(), changes.viaDefs.end(), [&](const ChangeViaDef& via) {
        return via.name == change.newVia && std::all_of(via.shapes.begin(), via.shapes.end(), [&](const auto& shape) {
                 return tech.layerByName.count(shape.first) > 0;
               });
      });
      if (oldVia == tech.viaByName.end() || (newVia == tech.viaByName.end() && !carried)) {
        matches.push_back(dropped("not_in_technology", "via " + change.oldVia + " or " + change.newVia +
                                                           " is not in the technology"));
        continue;
      }
      int single = 0, swapped = 0;
      for (const ViaInstance& via : target.vias) {
        if (!(via.at == change.at)) continue;
        if (via.via == oldVia->second) ++single;
        if (newVia != tech.viaByName.end() && via.via == newVia->second) ++swapped;
      }
      if (single != 1) {
        matches.push_back(swapped ? dropped("via_double", "the via is double already")
                                  : dropped("no_via", "no single " + change.oldVia + " at the recorded place on " +
                                                          target.name));
        continue;
      }
    }
    matches.push_back(match);
  }
  return matches;
}

// REPORT

std::string replayReasonList() {
  return "site_moved rerouted via_moved replanned no_net ambiguous protected no_gate gate_ambiguous gate_moved "
         "no_violation not_in_technology instance_exists no_site no_jump no_via via_double illegal filler_moved "
         "no_room no_rule reroute_failed check_failed evidence_gone";
}

bool replayReasonKnown(const std::string& reason) {
  static const std::set<std::string> known = [] {
    std::set<std::string> names;
    std::istringstream words(replayReasonList());
    for (std::string word; words >> word;) names.insert(word);
    return names;
  }();
  return known.count(reason) > 0;
}

void writeReplayReport(const ReplayReport& report, const std::string& path) {
  std::string out = "#lihir replay 2\ndesign\t" + report.design + "\n";
  size_t counts[4] = {0, 0, 0, 0};
  auto clean = [](std::string text) {
    std::replace(text.begin(), text.end(), '\t', ' ');
    std::replace(text.begin(), text.end(), '\n', ' ');
    return text.empty() ? std::string("-") : text;
  };
  for (const ReplayEntry& entry : report.entries) {
    ++counts[int(entry.outcome)];
    if (!entry.reason.empty() && !replayReasonKnown(entry.reason))
      throw InputError("replay reason '" + entry.reason + "' is not on the list");
    out += "entry\t" + std::to_string(entry.line) + "\t" + changeKindName(entry.kind) + "\t" +
           replayOutcomeName(entry.outcome) + "\t" + clean(entry.object) + "\t" + clean(entry.reason) + "\t" +
           clean(entry.detail) + "\n";
  }
  out += "summary\t" + std::to_string(counts[0]) + "\t" + std::to_string(counts[1]) + "\t" + std::to_string(counts[2]) +
         "\n";
  std::ofstream stream(path, std::ios::binary);
  if (!stream) throw InputError(path + ": cannot open for writing");
  stream << out;
  if (!stream) throw InputError(path + ": write failed");
}

ReplayReport readReplayReport(const std::string& path) {
  TextReader reader(path);
  reader.expectHeader("replay", 2);
  ReplayReport report;
  bool summary = false;
  while (reader.next()) {
    std::vector<std::string> f = reader.tabFields();
    if (summary) reader.fail("record after the summary");
    if (f[0] == "design" && f.size() == 2) {
      report.design = f[1];
    } else if (f[0] == "entry" && f.size() == 7) {
      ReplayEntry entry;
      entry.line = int(reader.integer(f[1], "line"));
      static const std::map<std::string, ChangeKind> kinds{
          {"diode", ChangeKind::Diode}, {"jump", ChangeKind::Jump},     {"via", ChangeKind::Via},
          {"decap", ChangeKind::Decap}, {"fill", ChangeKind::Fill},     {"wiring", ChangeKind::Wiring},
          {"taken_back", ChangeKind::TakenBack}, {"refused", ChangeKind::Refused}};
      auto kind = kinds.find(f[2]);
      if (kind == kinds.end()) reader.fail("unknown kind '" + f[2] + "'");
      entry.kind = kind->second;
      const char* outcomes[] = {"applied", "adapted", "dropped", "pending"};
      bool known = false;
      for (int o = 0; o < 4; ++o)
        if (f[3] == outcomes[o]) entry.outcome = ReplayOutcome(o), known = true;
      if (!known) reader.fail("unknown outcome '" + f[3] + "'");
      entry.object = f[4];
      entry.reason = f[5] == "-" ? "" : f[5];
      entry.detail = f[6] == "-" ? "" : f[6];
      if (!entry.reason.empty() && !replayReasonKnown(entry.reason)) reader.fail("unknown reason '" + f[5] + "'");
      report.entries.push_back(entry);
    } else if (f[0] == "count" || f[0] == "seconds") {
      continue;
    } else if (f[0] == "summary" && f.size() == 4) {
      summary = true;
    } else {
      reader.fail("unknown record or field count");
    }
  }
  if (!summary) throw InputError(path + ": no summary line");
  return report;
}

// CELLS

CellReplay replayCells(const ChangeList& changes, const Technology& tech, const Design& design, const Policy& policy,
                       const ReplayChecks& checks) {
  if (changes.units != design.dbuPerMicron)
    throw InputError("change list units " + std::to_string(changes.units) + " differ from the design's " +
                     std::to_string(design.dbuPerMicron));
  CellReplay result;
  result.report.design = design.name;
  result.replayed.design = design.name;
  result.replayed.units = design.dbuPerMicron;
  NetSignatures signatures = computeSignatures(tech, design);
  Sites sites(tech, design, policy);
  std::set<std::string> names;
  Coord units = design.dbuPerMicron;
  Coord gcell = gcellOf(tech, design);
  std::map<int, std::vector<const ChangeRecord*>> hops;
  std::set<int> diodeNets;
  std::vector<std::optional<ChangeRecord>> standing(changes.records.size());  // by entry
  std::vector<size_t> wirings;

  for (const ChangeRecord& change : changes.records) {
    ReplayEntry entry = entryOf(change);
    if (change.kind == ChangeKind::Wiring) {
      wirings.push_back(result.report.entries.size());
      result.report.entries.push_back(entry);
      continue;
    }
    if (change.kind != ChangeKind::Diode && change.kind != ChangeKind::Jump) {
      if (change.kind == ChangeKind::Decap) entry.object = change.decapInstance;
      if (change.kind == ChangeKind::Fill) entry.object = windowText(change.layer, change.window, units);
      result.report.entries.push_back(entry);
      continue;
    }

    // NET AND GATE
    std::string reason, detail;
    int net = matchNet(change, design, signatures, reason, detail);
    if (net < 0) {
      drop(entry, reason, detail);
      result.report.entries.push_back(entry);
      continue;
    }
    const Net& target = design.nets[size_t(net)];
    entry.object = target.name;
    auto kept = checks.protectedNets.find(target.name);
    if (kept != checks.protectedNets.end()) {
      drop(entry, "protected", kept->second);
      result.report.entries.push_back(entry);
      continue;
    }
    int gate = matchGate(change, tech, design, net, reason, detail);
    if (gate < 0) {
      drop(entry, reason, detail);
      result.report.entries.push_back(entry);
      continue;
    }
    const Component& gateComponent = design.components[size_t(gate)];
    std::string gateName = gateComponent.name + "/" + change.gatePin;
    Rect gatePin = pinExtent(tech, gateComponent, change.gatePin);
    Coord reach = tech.toDbu(checks.diodeReachMicrons);

    // A gate that moved is left to the antenna repair of the rounds, which plans it on the new geometry. A record
    // that does not give the gate's place is taken as it stands.
    if (change.gateBox && !(gatePin == *change.gateBox)) {
      drop(entry, "gate_moved", "gate pin " + gateName + " lies at " + rectText(gatePin, units) + ", recorded at " +
                                    rectText(*change.gateBox, units));
      result.report.entries.push_back(entry);
      continue;
    }

    // A diode given to a block input stands while its net has none, since the policy may give one to every block
    // input whether or not a model sees a violation there. A jump at a block input is judged like any other.
    bool blockInput = tech.macros[size_t(gateComponent.macro)].isBlock();
    reason.clear();
    if (blockInput && change.kind == ChangeKind::Diode) {
      for (const NetPin& pin : target.pins)
        if (pin.component >= 0 &&
            tech.macros[size_t(design.components[size_t(pin.component)].macro)].macroClass == "CORE ANTENNACELL")
          reason = "the net has a diode already";
    } else if (checks.gateClear) {
      reason = checks.gateClear(design, net, gate, change.gatePin);
    }
    if (!reason.empty()) {
      drop(entry, "no_violation", reason);
      result.report.entries.push_back(entry);
      continue;
    }

    ChangeRecord replayed = change;
    replayed.net = target.name;
    replayed.signature = signatures.byNet[size_t(net)];
    replayed.gateInstance = gateComponent.name;
    replayed.gateMaster = tech.macros[size_t(gateComponent.macro)].name;
    replayed.gateBox = gatePin;
    std::string moves;

    // DIODE PLACE
    if (change.kind == ChangeKind::Diode) {
      auto master = tech.macroByName.find(change.diodeCell);
      if (master == tech.macroByName.end() || signalPin(tech.macros[size_t(master->second)]).empty()) {
        drop(entry, "not_in_technology", "diode cell " + change.diodeCell + " is not in the LEF or has no signal pin");
        result.report.entries.push_back(entry);
        continue;
      }
      if (design.component(change.diodeInstance) >= 0 || names.count(change.diodeInstance)) {
        drop(entry, "instance_exists", "instance " + change.diodeInstance + " exists");
        result.report.entries.push_back(entry);
        continue;
      }
      const Macro& diode = tech.macros[size_t(master->second)];
      DiodePlace place;
      if (!sites.fits(diode, change.at, change.orient, place)) {
        Point centre{(gatePin.xlo + gatePin.xhi) / 2, (gatePin.ylo + gatePin.yhi) / 2};
        Rect area{centre.x - reach, centre.y - reach, centre.x + reach, centre.y + reach};
        if (!sites.nearest(diode, area, change.at, place)) {
          drop(entry, "no_site", "no free site within " + formatMicrons(reach, units) + " um of " + gateName);
          result.report.entries.push_back(entry);
          continue;
        }
        moves = "moved from " + pointText(change.at, units) + " to " + pointText(place.origin, units);
      }
      for (int component : place.replaced) sites.take(component);
      Rect box{place.origin.x, place.origin.y, place.origin.x + diode.width, place.origin.y + diode.height};
      sites.reserve(box);
      names.insert(change.diodeInstance);

      NewComponent added;
      added.name = change.diodeInstance;
      added.macro = change.diodeCell;
      added.origin = place.origin;
      added.orient = place.orient;
      added.connections.push_back({signalPin(diode), target.name});
      result.patch.addedComponents.push_back(added);
      replayed.replacedFillers.clear();
      for (int component : place.replaced) {
        result.patch.removedComponents.push_back(design.components[size_t(component)].name);
        replayed.replacedFillers.push_back(design.components[size_t(component)].name);
      }
      closeGaps(tech, design, policy, place, names, result.patch);
      replayed.at = place.origin;
      replayed.orient = place.orient;
      diodeNets.insert(net);
    } else {
      auto from = tech.layerByName.find(change.fromLayer), to = tech.layerByName.find(change.toLayer);
      if (from == tech.layerByName.end() || to == tech.layerByName.end()) {
        drop(entry, "not_in_technology", "layer " + change.fromLayer + " or " + change.toLayer +
                                             " is not in the technology");
        result.report.entries.push_back(entry);
        continue;
      }
      hops[net].push_back(&change);
    }

    if (moves.empty()) {
      entry.outcome = ReplayOutcome::Applied;
    } else {
      adapt(entry, "site_moved", moves);
    }
    result.report.entries.push_back(entry);
    standing[result.report.entries.size() - 1] = replayed;
  }

  // RECORDED WIRING
  // A jumped net, or a net with diodes, whose pins lie where they lay takes the wiring that the finished layout gave
  // it, while that wiring keeps its space to the other nets and to the wiring taken before it. Any other jumped net
  // is routed again on its guides, and a net with diodes gains a branch to each. The present wiring of these nets is
  // left out of the spacing check, because it is replaced.
  std::unique_ptr<ShapeIndex> index;
  std::unique_ptr<Technology> known;  // with the vias that the list carries and the layout lacks
  std::vector<std::pair<int, FillShape>> taken;  // net and shape of the wiring taken so far
  std::set<int> considered, jumped;
  for (const auto& [net, records] : hops) jumped.insert(net);
  for (size_t r : wirings) {
    std::string reason, detail;
    int net = matchNet(changes.records[r], design, signatures, reason, detail);
    if (net >= 0 && diodeNets.count(net)) jumped.insert(net);
  }
  for (size_t r : wirings) {
    const ChangeRecord& change = changes.records[r];
    ReplayEntry& entry = result.report.entries[r];
    std::string reason, detail;
    int net = matchNet(change, design, signatures, reason, detail);
    if (net < 0) {
      drop(entry, reason, detail);
      continue;
    }
    const Net& target = design.nets[size_t(net)];
    entry.object = target.name;
    auto kept = checks.protectedNets.find(target.name);
    if (kept != checks.protectedNets.end()) {
      drop(entry, "protected", kept->second);
      continue;
    }
    if (!hops.count(net) && !diodeNets.count(net)) {
      drop(entry, "no_jump", "no jump or diode of " + target.name + " is replayed");
      continue;
    }
    if (!considered.insert(net).second) {
      drop(entry, "no_jump", "a second wiring record of " + target.name);
      continue;
    }

    if (!index) {
      index = std::make_unique<ShapeIndex>();
      index->build(tech, design);
      known = std::make_unique<Technology>(tech);
      for (const ChangeViaDef& record : changes.viaDefs) {
        if (known->viaByName.count(record.name)) continue;
        ViaDef via;
        via.name = record.name;
        for (const auto& [layer, rect] : record.shapes) {
          auto found = known->layerByName.find(layer);
          if (found == known->layerByName.end()) break;
          via.shapes.push_back({found->second, rect});
        }
        if (via.shapes.size() != record.shapes.size() || !classifyViaLayers(*known, via)) continue;
        known->viaByName[via.name] = int(known->vias.size());
        known->vias.push_back(via);
      }
    }
    std::string misfit;
    Net wiring;
    if (pinDigest(tech, design, net, result.patch.addedComponents) != change.pins) {
      misfit = "the pins of " + target.name + " moved";
    } else {
      try {
        wiring = readNetRouting(*known, target.name, change.routing);
      } catch (const InputError& error) {
        misfit = std::string("its wiring cannot be read: ") + error.what();
      }
    }
    std::vector<FillShape> shapes;
    if (misfit.empty()) {
      for (const Segment& segment : wiring.segments) shapes.push_back({segment.layer, segment.rect()});
      for (const ViaInstance& via : wiring.vias)
        for (const ViaShape& shape : known->vias[size_t(via.via)].shapes)
          shapes.push_back({shape.layer, transform(shape.rect, 0, 0, via.at, via.orient)});
      misfit = wiringConflict(*known, design, *index, net, jumped, shapes, taken);
    }

    ChangeRecord replayed = change;
    replayed.net = target.name;
    replayed.signature = signatures.byNet[size_t(net)];
    standing[r] = replayed;
    if (!misfit.empty()) {
      adapt(entry, "rerouted", (hops.count(net) ? "routed again on its guides, " : "routed again with branches, ") + misfit);
      continue;
    }
    entry.outcome = ReplayOutcome::Applied;

    for (const ViaInstance& via : wiring.vias) {
      const ViaDef& definition = known->vias[size_t(via.via)];
      bool listed = std::any_of(result.patch.addedVias.begin(), result.patch.addedVias.end(),
                                [&](const ViaDef& other) { return other.name == definition.name; });
      if (!tech.viaByName.count(definition.name) && !listed) result.patch.addedVias.push_back(definition);
    }
    for (const FillShape& shape : shapes) taken.push_back({net, shape});
    result.patch.replacedNets[target.name] = withRouting(design, net, change.routing);
    result.wired.push_back(target.name);
    hops.erase(net);
  }
  for (const std::optional<ChangeRecord>& record : standing)
    if (record) result.replayed.records.push_back(*record);

  // JUMP GUIDES
  // The net's present wiring snapped to global-route cells, with the cells inside each hop taken off the lower layer
  // and the hop's own box on the upper one.
  for (const auto& [net, records] : hops) {
    std::vector<FillShape> boxes;
    for (const FillShape& shape : design.netShapes(tech, net))
      if (tech.layers[size_t(shape.layer)].type == LayerType::Routing && !shape.rect.empty())
        boxes.push_back({shape.layer, snapOut(shape.rect, design.dieArea, gcell)});
    for (const ChangeRecord* change : records) {
      int lower = tech.layerByName.at(change->fromLayer), upper = tech.layerByName.at(change->toLayer);
      for (const Rect& hop : change->guides) {
        Rect gap = hop;
        if (hop.height() > hop.width()) {
          gap.ylo += gcell;
          gap.yhi -= gcell;
        } else {
          gap.xlo += gcell;
          gap.xhi -= gcell;
        }
        if (!gap.empty()) {
          std::vector<FillShape> kept;
          for (const FillShape& box : boxes) {
            if (box.layer != lower) {
              kept.push_back(box);
              continue;
            }
            for (const Rect& piece : subtract(box.rect, gap)) kept.push_back({box.layer, piece});
          }
          boxes = std::move(kept);
        }
        boxes.push_back({upper, hop});
      }
    }
    std::sort(boxes.begin(), boxes.end(), [](const FillShape& a, const FillShape& b) {
      return std::tie(a.layer, a.rect.xlo, a.rect.ylo, a.rect.xhi, a.rect.yhi) <
             std::tie(b.layer, b.rect.xlo, b.rect.ylo, b.rect.xhi, b.rect.yhi);
    });
    boxes.erase(std::unique(boxes.begin(), boxes.end(),
                            [](const FillShape& a, const FillShape& b) { return a.layer == b.layer && a.rect == b.rect; }),
                boxes.end());
    result.guides[design.nets[size_t(net)].name] = boxes;
  }
  return result;
}

// WIRES

namespace {

// Defines vias in the layout's VIAS section, in the form the via planner writes, and in the technology
void defineVias(const std::vector<ViaDef>& vias, Technology& tech, Design& design) {
  if (vias.empty()) return;
  std::string text;
  for (const ViaDef& via : vias) {
    text += "    - " + via.name;
    for (const ViaShape& shape : via.shapes)
      text += "\n      + RECT " + tech.layers[size_t(shape.layer)].name + " ( " + std::to_string(shape.rect.xlo) +
              " " + std::to_string(shape.rect.ylo) + " ) ( " + std::to_string(shape.rect.xhi) + " " +
              std::to_string(shape.rect.yhi) + " )";
    text += " ;\n";
    if (!tech.viaByName.count(via.name)) {
      tech.viaByName[via.name] = int(tech.vias.size());
      tech.vias.push_back(via);
    }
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
    line.replace(start, stop - start, std::to_string(std::stoll(line.substr(start, stop - start)) + (long long)vias.size()));
    end->text.insert(end->text.find_first_not_of(" \t\r\n"), text);
    return;
  }
  static const std::set<std::string> later{"STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS",
                                           "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS",
                                           "NETS", "SCANCHAINS", "GROUPS"};
  for (size_t s = 1; s < design.statements.size(); ++s) {
    if (!later.count(design.statements[s].section)) continue;
    std::string& before = design.statements[s - 1].text;
    if (!before.empty() && before.back() != '\n') before += "\n";
    before += "VIAS " + std::to_string(vias.size()) + " ;\n" + text + "END VIAS\n";
    return;
  }
  throw InputError("the DEF has no section before which a VIAS section can go");
}

// Shapes of one layer that a fill shape must keep its space to, in a small grid of its own
struct LayerShapes {
  std::vector<Rect> rects;
  BinGrid grid;
  void build(const Rect& extent) { grid.init(extent, 1, 10000); }
  void add(const Rect& rect) {
    grid.insert(0, rect, int(rects.size()));
    rects.push_back(rect);
  }
  // Shapes that the rectangle contains count as the rectangle itself when within is set
  bool near(const Rect& rect, Coord space, bool within = false) const {
    bool found = false;
    grid.query(0, rect.bloated(space + 1), [&](int id) {
      const Rect& other = rects[size_t(id)];
      found = found || (distance(other, rect) < space && !(within && rect.contains(other)));
    });
    return found;
  }
  bool overlaps(const Rect& rect) const {
    bool found = false;
    grid.query(0, rect, [&](int id) { found = found || rects[size_t(id)].overlaps(rect); });
    return found;
  }
  bool covers(const Rect& rect) const {
    bool found = false;
    grid.query(0, rect, [&](int id) { found = found || rects[size_t(id)].contains(rect); });
    return found;
  }
};

}  // namespace

std::map<std::string, std::string> readRerouteFailed(const std::string& path) {
  TextReader reader(path);
  reader.expectHeader("reroute failed", 1);
  std::map<std::string, std::string> failed;
  while (reader.next()) {
    std::vector<std::string> f = reader.tabFields();
    if (f[0] != "net" || f.size() != 3 || f[1].empty()) reader.fail("expected net, its name and the detail");
    if (!failed.emplace(f[1], f[2]).second) reader.fail("the net " + f[1] + " is listed twice");
  }
  return failed;
}

void dropRerouted(CellReplay& cells, const std::map<std::string, std::string>& failed) {
  // The replayed records follow the standing entries of the cells in order.
  std::vector<ChangeRecord> kept;
  std::set<std::string> found;
  size_t next = 0;
  for (ReplayEntry& entry : cells.report.entries) {
    if (!cellStage(entry.kind) || entry.outcome == ReplayOutcome::Dropped) continue;
    if (next >= cells.replayed.records.size() || cells.replayed.records[next].kind != entry.kind)
      throw InputError("the replayed records of the cells do not follow their report at line " +
                       std::to_string(entry.line));
    const ChangeRecord& record = cells.replayed.records[next++];
    auto listed = failed.find(entry.object);
    if (listed == failed.end()) {
      kept.push_back(record);
      continue;
    }
    found.insert(listed->first);
    drop(entry, "reroute_failed", listed->second);
  }
  for (const auto& [net, detail] : failed)
    if (!found.count(net)) throw InputError("the reroute took back " + net + ", which has no replayed diode or jump");
  cells.replayed.records = kept;
}

WireReplay replayWires(const ChangeList& changes, Technology& tech, const std::string& layout,
                       const ReplayChecks& checks, const CellReplay& cells, const std::string& output,
                       const std::string& start) {
  Design design;
  readDef(layout, tech, design);
  if (changes.units != design.dbuPerMicron)
    throw InputError("change list units " + std::to_string(changes.units) + " differ from the design's " +
                     std::to_string(design.dbuPerMicron));
  if (cells.report.entries.size() != changes.records.size())
    throw InputError("the report of the cells gives " + std::to_string(cells.report.entries.size()) +
                     " entries for a list of " + std::to_string(changes.records.size()) + " records");
  for (size_t r = 0; r < changes.records.size(); ++r)
    if (cells.report.entries[r].line != changes.records[r].line || cells.report.entries[r].kind != changes.records[r].kind)
      throw InputError("the report of the cells does not follow the change list at line " +
                       std::to_string(changes.records[r].line));

  WireReplay result;
  result.report = cells.report;
  Coord units = design.dbuPerMicron;
  NetSignatures signatures = computeSignatures(tech, design);
  std::vector<std::optional<ChangeRecord>> replayed(changes.records.size());

  // Vias that the list carries, and those of them known to the technology but not yet written into the layout
  std::map<std::string, ViaDef> carried;
  std::set<std::string> unwritten;
  for (const ChangeViaDef& record : changes.viaDefs) {
    ViaDef via;
    via.name = record.name;
    for (const auto& [layer, rect] : record.shapes) {
      auto found = tech.layerByName.find(layer);
      if (found == tech.layerByName.end()) break;
      via.shapes.push_back({found->second, rect});
    }
    if (via.shapes.size() == record.shapes.size() && classifyViaLayers(tech, via)) carried[via.name] = via;
  }

  // Records of the cells, as the cells stage left them
  size_t next = 0;
  for (size_t r = 0; r < changes.records.size(); ++r) {
    const ReplayEntry& entry = result.report.entries[r];
    if (!cellStage(entry.kind) || entry.outcome == ReplayOutcome::Dropped) continue;
    if (next >= cells.replayed.records.size() || cells.replayed.records[next].kind != entry.kind)
      throw InputError("the replayed records of the cells do not follow their report at line " +
                       std::to_string(entry.line));
    replayed[r] = cells.replayed.records[next++];
  }

  // NETS DRAWN AS THE RUN DREW THEM
  // A net that took its recorded wiring is drawn as at the start until the list reaches its first jump or diode, so
  // that the vias and fill that the run made before them are judged on the wiring that they were made on. Windows
  // planned before a diode are judged without it and with the fillers it replaced.
  struct Deferred {
    std::string net, routing;
    int line = 0;
    bool done = false;
  };
  std::vector<Deferred> deferred;
  std::map<std::string, int> diodeLines;                          // diode instance to its record's line
  std::map<std::string, std::vector<std::string>> diodeFillers;  // diode instance to the fillers it replaced
  std::map<std::string, std::vector<ViaSwap>> appliedSwaps;       // by net
  Technology startTech;
  Design startDesign;
  std::string current = layout;
  if (!start.empty()) {
    std::map<std::string, int> firstLine;
    for (size_t r = 0; r < changes.records.size(); ++r) {
      const ReplayEntry& entry = result.report.entries[r];
      if ((entry.kind != ChangeKind::Diode && entry.kind != ChangeKind::Jump) || entry.outcome == ReplayOutcome::Dropped)
        continue;
      auto [at, inserted] = firstLine.try_emplace(entry.object, entry.line);
      if (!inserted) at->second = std::min(at->second, entry.line);
      if (entry.kind == ChangeKind::Diode && replayed[r]) {
        diodeLines[replayed[r]->diodeInstance] = entry.line;
        diodeFillers[replayed[r]->diodeInstance] = replayed[r]->replacedFillers;
      }
    }
    for (size_t r = 0; r < changes.records.size(); ++r) {
      const ReplayEntry& entry = result.report.entries[r];
      if (entry.kind == ChangeKind::Wiring && entry.outcome == ReplayOutcome::Applied && replayed[r] &&
          firstLine.count(entry.object))
        deferred.push_back({entry.object, replayed[r]->routing, firstLine.at(entry.object), false});
    }
    if (!deferred.empty() || !diodeLines.empty()) {
      startTech = tech;
      readDef(start, startTech, startDesign);
    }
    if (!deferred.empty()) {
      Patch patch;
      for (const Deferred& net : deferred) {
        int now = design.net(net.net), was = startDesign.net(net.net);
        if (now < 0 || was < 0) throw InputError("net " + net.net + " is not in both the start and the layout");
        patch.replacedNets[net.net] = withRouting(design, now, netRouting(startDesign, was));
      }
      current = output + ".start";
      writePatchedDef(design, tech, patch, current);
      design = Design();
      readDef(current, tech, design);
    }
  }

  // The shapes that a window planned before a record of the list saw in place of that record's diodes
  auto windowView = [&](int line, int layer, const Rect& window, std::set<int>& leaveOut, std::vector<Rect>& extra) {
    for (const auto& [name, diodeLine] : diodeLines) {
      if (diodeLine <= line) continue;
      int diode = design.component(name);
      if (diode < 0 || !design.components[size_t(diode)].bounds(tech).touches(window)) continue;
      leaveOut.insert(diode);
      for (const std::string& fillerName : diodeFillers.at(name)) {
        int filler = startDesign.component(fillerName);
        if (filler < 0) continue;
        const Component& component = startDesign.components[size_t(filler)];
        const Macro& master = startTech.macros[size_t(component.macro)];
        auto add = [&](const PinShape& shape) {
          if (shape.layer == layer)
            extra.push_back(transform(shape.rect, master.width, master.height, component.origin, component.orient));
        };
        for (const MacroPin& pin : master.pins)
          for (const PinShape& shape : pin.shapes) add(shape);
        for (const PinShape& shape : master.obstructions) add(shape);
      }
    }
  };

  // LEARNED RECORDS
  // What the run learned goes on into the rounds only where its evidence is found again: a shape of another net or
  // an obstruction in the box that a check flagged, or a path to the same endpoint through the same net with no more
  // slack than it had at the routed start.
  std::unique_ptr<ShapeIndex> shapes;
  for (size_t r = 0; r < changes.records.size(); ++r) {
    const ChangeRecord& record = changes.records[r];
    if (!learnedKind(record.kind)) continue;
    const ChangeRecord& edit = *record.edit;
    const LearnedEvidence& evidence = *record.evidence;
    ReplayEntry& entry = result.report.entries[r];
    ChangeRecord carried = record;
    carried.edit = std::make_shared<ChangeRecord>(edit);
    std::string reason, detail;
    int net = -1;
    if (!edit.net.empty()) {
      net = matchNet(edit, design, signatures, reason, detail);
      if (net < 0) {
        drop(entry, reason, detail);
        continue;
      }
      entry.object = design.nets[size_t(net)].name;
      carried.net = carried.edit->net = entry.object;
      carried.signature = carried.edit->signature = signatures.byNet[size_t(net)];
      if (edit.kind == ChangeKind::Diode || edit.kind == ChangeKind::Jump) {
        int gate = matchGate(edit, tech, design, net, reason, detail);
        if (gate < 0) {
          drop(entry, reason, detail);
          continue;
        }
        carried.edit->gateInstance = design.components[size_t(gate)].name;
      }
    } else {
      entry.object = edit.kind == ChangeKind::Fill ? windowText(edit.layer, edit.window, units) : edit.decapInstance;
    }

    std::string gone;
    if (record.kind == ChangeKind::TakenBack) {
      if (!checks.paths) throw InputError("taken-back records are judged on the routed start's paths, and none were given");
      int victim = matchNet(evidence.signature, evidence.net, design, signatures, reason, detail);
      const TimingPath* found = nullptr;
      if (victim >= 0) {
        const std::string& name = design.nets[size_t(victim)].name;
        carried.evidence->net = name;
        carried.evidence->signature = signatures.byNet[size_t(victim)];
        for (const TimingPath& path : checks.paths->paths) {
          if (path.hold != (evidence.side == "hold") || path.endpoint != evidence.endpoint) continue;
          for (const auto& stage : path.stages)
            if (stage.first == name && (!found || path.slack < found->slack)) found = &path;
        }
      }
      if (victim < 0) {
        gone = "net " + evidence.net + " is not found: " + detail;
      } else if (!found) {
        gone = "no " + evidence.side + " path to " + evidence.endpoint + " runs through " + carried.evidence->net;
      } else if (found->slack > evidence.slack + 1e-4) {
        gone = "the " + evidence.side + " path to " + evidence.endpoint + " has " + slackText(found->slack) +
               " ns of slack against " + slackText(evidence.slack) + " ns";
      } else {
        carried.evidence->slack = found->slack;
      }
    } else {
      auto layer = tech.layerByName.find(evidence.layer);
      if (layer == tech.layerByName.end()) {
        drop(entry, "not_in_technology", "layer " + evidence.layer + " is not in the technology");
        continue;
      }
      if (!shapes) {
        shapes = std::make_unique<ShapeIndex>();
        shapes->build(tech, design);
      }
      // A marker of the edit's own net stands while that net's own shapes reach the box, and one of a neighbour while
      // a shape of another net or an obstruction does.
      bool flagged = false;
      shapes->grid.query(layer->second, evidence.box, [&](int id) {
        const ShapeRef& shape = shapes->shapes[size_t(id)];
        if (shape.layer != layer->second || shape.kind == ShapeKind::Fill || !shape.rect.touches(evidence.box)) return;
        bool mine = net >= 0 && shape.net == net && shape.kind != ShapeKind::Obstruction;
        if (mine == evidence.own) flagged = true;
      });
      if (!flagged)
        gone = (evidence.own ? "no shape of " + entry.object : std::string("no shape of another net or obstruction")) +
               " on " + evidence.layer + " in " + rectText(evidence.box, units);
    }
    if (!gone.empty()) {
      drop(entry, "evidence_gone", gone);
      continue;
    }
    entry.outcome = ReplayOutcome::Applied;
    entry.detail = "carried into the rounds";
    replayed[r] = carried;
  }

  // RUNS OF ONE KIND
  std::vector<std::pair<size_t, size_t>> runs;
  for (size_t r = 0; r < changes.records.size(); ++r) {
    ChangeKind kind = changes.records[r].kind;
    if (cellStage(kind) || learnedKind(kind)) continue;
    bool vias = kind == ChangeKind::Via;
    if (!runs.empty() && (changes.records[runs.back().second - 1].kind == ChangeKind::Via) == vias &&
        runs.back().second == r)
      runs.back().second = r + 1;
    else
      runs.push_back({r, r + 1});
  }

  // FILL OF ONE WINDOW
  // Each shape keeps its space to the layout, to the decaps of its run and to the fill placed before it. Below the
  // metals a shape stays off every cell, whose own layers the DEF does not show.
  struct FillContext {
    const ShapeIndex* index = nullptr;
    const std::map<int, LayerShapes>* added = nullptr;  // metal of the decaps placed in the run, by layer
    std::map<std::string, LayerShapes> placed;           // fill of this replay and of the layout, by layer
    LayerShapes cellBoxes;
  };
  auto judgeFill = [&](size_t r, FillContext& context, Patch& patch) {
    const ChangeRecord& change = changes.records[r];
    ReplayEntry& entry = result.report.entries[r];
    entry.object = windowText(change.layer, change.window, units);
    auto spacing = checks.fillSpacing.find(change.layer);
    if (spacing == checks.fillSpacing.end()) {
      drop(entry, "no_rule", "layer " + change.layer + " has no fill rule");
      return;
    }
    auto [fillSpace, space] = spacing->second;
    bool metal = routingLayer(tech, change.layer);
    int layer = metal ? tech.layerByName.at(change.layer) : -1;
    std::string digest;
    if (metal) {
      std::set<int> leaveOut;
      std::vector<Rect> extra;
      if (changes.version < 3) windowView(change.line, layer, change.window, leaveOut, extra);
      digest = fillDigest(tech, *context.index, layer, change.window, leaveOut, extra);
    } else {
      digest = listCellDigest(changes, tech, design, change.window);
    }

    auto [found, inserted] = context.placed.try_emplace(change.layer);
    LayerShapes& fills = found->second;
    if (inserted) {
      fills.build(design.dieArea);
      for (const FillShape& fill : design.fills)
        if (fill.layer == layer) fills.add(fill.rect);
    }
    // Fill below the metals is not in the layout, so a later round plans a window again and records its shapes a
    // second time, some of them cut or widened beside a cell that changed. A shape inside one placed already adds
    // nothing and stands, and one around shapes placed already keeps its space to the others.
    Rect inner = design.dieArea.bloated(-space);
    std::vector<Rect> kept;
    for (const Rect& shape : change.shapes) {
      if (!metal && fills.covers(shape)) {
        kept.push_back(shape);
        continue;
      }
      bool legal = inner.contains(shape) && !fills.near(shape, fillSpace, !metal);
      if (legal && metal) {
        context.index->grid.query(layer, shape.bloated(space + 1), [&](int id) {
          const ShapeRef& other = context.index->shapes[size_t(id)];
          if (other.kind != ShapeKind::Fill && other.layer == layer && distance(other.rect, shape) < space)
            legal = false;
        });
        auto decapMetal = context.added->find(layer);
        if (decapMetal != context.added->end() && decapMetal->second.near(shape, space)) legal = false;
      } else if (legal) {
        if (context.cellBoxes.rects.empty()) {
          context.cellBoxes.build(design.dieArea);
          for (const Component& component : design.components)
            if (component.status != PlacementStatus::Unplaced) context.cellBoxes.add(component.bounds(tech));
        }
        legal = !context.cellBoxes.overlaps(shape);
      }
      if (!legal) continue;
      kept.push_back(shape);
      fills.add(shape);
    }

    bool changed = digest != change.digest;
    std::string count = std::to_string(kept.size()) + " of " + std::to_string(change.shapes.size());
    if (kept.empty()) {
      drop(entry, "no_room", std::string(changed ? "window changed and " : "") + "none of its " +
                                 std::to_string(change.shapes.size()) + " shapes keeps its space");
      return;
    }
    if (!changed && kept.size() == change.shapes.size()) {
      entry.outcome = ReplayOutcome::Applied;
    } else {
      adapt(entry, "replanned", changed ? "window changed, planned again: " + count + " shapes keep their space"
                                        : count + " shapes keep their space");
    }
    ChangeRecord record = change;
    record.digest = metal ? fillDigest(tech, *context.index, layer, change.window) : cellDigest(tech, design, change.window);
    record.shapes = kept;
    replayed[r] = record;
    if (metal)
      for (const Rect& shape : kept) patch.addedFills.push_back({layer, shape});
  };

  // Fill is judged on the layout that every other record leaves, since the digests of a list of version 3 are those
  // of the finished layout. A list of an older version has the digests of the layouts that its rounds planned on,
  // so its metal fill is judged in its place in the list.
  std::vector<size_t> lateFill;
  for (size_t run = 0; run <= runs.size(); ++run) {
    bool last = run == runs.size();

    // Nets that reach their first jump or diode take the wiring that the run left, with the swaps made on them so far
    Patch switched;
    int boundary = last ? std::numeric_limits<int>::max() : changes.records[runs[run].first].line;
    for (Deferred& net : deferred) {
      if (net.done || net.line > boundary) continue;
      auto swaps = appliedSwaps.find(net.net);
      std::string routing = swaps == appliedSwaps.end() ? net.routing : swapVias(tech, net.routing, swaps->second, net.net);
      switched.replacedNets[net.net] = withRouting(design, design.net(net.net), routing);
      net.done = true;
    }
    if (!switched.replacedNets.empty()) {
      std::string path = output + ".wired" + std::to_string(run);
      writePatchedDef(design, tech, switched, path);
      if (current != layout) std::filesystem::remove(current);
      current = path;
      design = Design();
      readDef(current, tech, design);
    }

    Patch patch;
    if (!last) {
      auto [first, end] = runs[run];

      if (changes.records[first].kind == ChangeKind::Via) {
        // VIAS
        // Exact places are taken first, so that a via moved a little never takes the via of another record.
        std::set<std::tuple<int, Coord, Coord>> claimed;
        std::vector<int> nets(end - first, -1);
        for (size_t r = first; r < end; ++r) {
          const ChangeRecord& change = changes.records[r];
          ReplayEntry& entry = result.report.entries[r];
          std::string reason, detail;
          int net = matchNet(change, design, signatures, reason, detail);
          if (net < 0) {
            drop(entry, reason, detail);
            continue;
          }
          nets[r - first] = net;
          for (const ViaInstance& via : design.nets[size_t(net)].vias)
            if (via.at == change.at && tech.vias[size_t(via.via)].name == change.oldVia)
              claimed.insert({net, via.at.x, via.at.y});
        }

        std::vector<size_t> candidates;
        std::vector<ViaSwap> swaps;
        std::vector<std::string> moves;
        std::vector<Point> places;
        Coord viaReach = tech.toDbu(checks.viaReachMicrons);
        for (size_t r = first; r < end; ++r) {
          const ChangeRecord& change = changes.records[r];
          ReplayEntry& entry = result.report.entries[r];
          int net = nets[r - first];
          if (net < 0) continue;
          const Net& target = design.nets[size_t(net)];
          entry.object = target.name;
          auto kept = checks.protectedNets.find(target.name);
          if (kept != checks.protectedNets.end()) {
            drop(entry, "protected", kept->second);
            continue;
          }
          auto oldVia = tech.viaByName.find(change.oldVia);
          if (oldVia == tech.viaByName.end()) {
            drop(entry, "not_in_technology", "via " + change.oldVia + " is not in the technology");
            continue;
          }
          if (!tech.viaByName.count(change.newVia) && !carried.count(change.newVia)) {
            drop(entry, "not_in_technology", "via " + change.newVia + " is neither in the technology nor in a viadef record");
            continue;
          }
          int single = 0, swapped = 0;
          for (const ViaInstance& via : target.vias) {
            if (!(via.at == change.at)) continue;
            if (via.via == oldVia->second) ++single;
            if (tech.vias[size_t(via.via)].name == change.newVia) ++swapped;
          }
          Point at = change.at;
          std::string move;
          if (single != 1 && swapped) {
            drop(entry, "via_double", "the via at " + pointText(change.at, units) + " is double already");
            continue;
          }
          if (single != 1) {
            // The nearest single via of the same kind that joins the same pins or wires
            const ViaInstance* nearest = nullptr;
            Coord best = 0;
            if (!change.joins.empty())
              for (const ViaInstance& via : target.vias) {
                if (via.via != oldVia->second || claimed.count({net, via.at.x, via.at.y})) continue;
                Coord gap = std::max(std::llabs(via.at.x - change.at.x), std::llabs(via.at.y - change.at.y));
                if (gap > viaReach || (nearest && gap >= best)) continue;
                if (viaJoins(tech, design, net, via) != change.joins) continue;
                nearest = &via;
                best = gap;
              }
            if (!nearest) {
              drop(entry, "no_via", "no single " + change.oldVia + " at " + pointText(change.at, units) +
                                        (change.joins.empty() ? "" : " or within " + formatMicrons(viaReach, units) +
                                                                         " um joining " + change.joins) +
                                        " on " + target.name);
              continue;
            }
            at = nearest->at;
            claimed.insert({net, at.x, at.y});
            move = "moved from " + pointText(change.at, units) + " to " + pointText(at, units);
          }
          candidates.push_back(r);
          swaps.push_back({target.name, at, change.oldVia, change.newVia});
          moves.push_back(move);
          // A carried via is known to the technology before the judge, and goes into the layout once a swap uses it
          if (!tech.viaByName.count(change.newVia)) {
            tech.viaByName[change.newVia] = int(tech.vias.size());
            tech.vias.push_back(carried.at(change.newVia));
            unwritten.insert(change.newVia);
          }
        }

        std::vector<std::string> blockers(swaps.size());
        if (checks.judgeSwaps && !swaps.empty()) blockers = checks.judgeSwaps(tech, design, swaps);
        if (blockers.size() != swaps.size()) throw InputError("the via check gave no verdict for every swap");
        std::vector<ViaDef> needed;
        for (size_t s = 0; s < swaps.size(); ++s) {
          size_t r = candidates[s];
          ReplayEntry& entry = result.report.entries[r];
          if (!blockers[s].empty()) {
            drop(entry, "illegal", blockers[s] + (moves[s].empty() ? "" : " (" + moves[s] + ")"));
            continue;
          }
          const ChangeRecord& change = changes.records[r];
          int net = design.net(entry.object);
          ChangeRecord record = change;
          record.net = entry.object;
          record.signature = signatures.byNet[size_t(net)];
          record.at = swaps[s].at;
          for (const ViaInstance& via : design.nets[size_t(net)].vias)
            if (via.at == record.at && tech.vias[size_t(via.via)].name == change.oldVia)
              record.joins = viaJoins(tech, design, net, via);
          if (unwritten.erase(swaps[s].newVia)) needed.push_back(tech.vias[size_t(tech.via(swaps[s].newVia))]);
          patch.viaSwaps.push_back(swaps[s]);
          appliedSwaps[swaps[s].net].push_back(swaps[s]);
          if (moves[s].empty())
            entry.outcome = ReplayOutcome::Applied;
          else
            adapt(entry, "via_moved", moves[s]);
          replayed[r] = record;
        }
        std::sort(needed.begin(), needed.end(), [](const ViaDef& a, const ViaDef& b) { return a.name < b.name; });
        defineVias(needed, tech, design);
      } else {
        // DECAPS
        ShapeIndex index;
        index.build(tech, design);
        std::map<std::string, std::vector<size_t>> decaps;
        for (size_t r = first; r < end; ++r)
          if (changes.records[r].kind == ChangeKind::Decap) decaps[changes.records[r].decapInstance].push_back(r);
        std::map<int, LayerShapes> added;  // metal of the decaps placed here, by layer
        for (const auto& [name, records] : decaps) {
          const ChangeRecord& head = changes.records[records.front()];
          std::string reason, code;
          auto master = tech.macroByName.find(head.decapCell);
          if (master == tech.macroByName.end()) {
            reason = "decap cell " + head.decapCell + " is not in the LEF";
            code = "not_in_technology";
          } else if (design.component(name) >= 0) {
            reason = "instance " + name + " exists";
            code = "instance_exists";
          }
          Coord covered = 0;
          Rect box;
          std::map<size_t, int> fillers;  // record to the component it replaces
          if (reason.empty()) {
            const Macro& decap = tech.macros[size_t(master->second)];
            box = {head.at.x, head.at.y, head.at.x + decap.width, head.at.y + decap.height};
            // A filler is found by its name, or else as a cell of its master under the decap, since a new run of
            // the flow numbers its fillers afresh.
            std::vector<int> under;
            for (size_t c = 0; c < design.components.size(); ++c)
              if (box.contains(design.components[c].bounds(tech))) under.push_back(int(c));
            std::set<int> used;
            auto fits = [&](int c, const ChangeRecord& change) {
              return c >= 0 && !used.count(c) && box.contains(design.components[size_t(c)].bounds(tech)) &&
                     tech.macros[size_t(design.components[size_t(c)].macro)].name == change.fillerCell;
            };
            for (size_t r : records) {
              const ChangeRecord& change = changes.records[r];
              int filler = design.component(change.fillerInstance);
              if (!fits(filler, change)) {
                filler = -1;
                for (int c : under)
                  if (fits(c, change)) {
                    filler = c;
                    break;
                  }
              }
              if (filler < 0 || !(change.at == head.at) || change.orient != head.orient) {
                reason = "no filler " + change.fillerCell + " under the decap's place, where " + change.fillerInstance +
                         " was";
                code = "filler_moved";
                break;
              }
              used.insert(filler);
              fillers[r] = filler;
              covered += design.components[size_t(filler)].bounds(tech).width();
            }
            if (reason.empty() && covered != box.width()) {
              reason = "the fillers no longer cover the decap's place";
              code = "filler_moved";
            }
          }
          for (size_t r : records) {
            ReplayEntry& entry = result.report.entries[r];
            entry.object = name;
            if (!reason.empty()) {
              drop(entry, code, reason);
              continue;
            }
            entry.outcome = ReplayOutcome::Applied;
            ChangeRecord record = changes.records[r];
            record.fillerInstance = design.components[size_t(fillers.at(r))].name;
            replayed[r] = record;
            patch.removedComponents.push_back(record.fillerInstance);
          }
          if (!reason.empty()) continue;
          NewComponent component;
          component.name = name;
          component.macro = head.decapCell;
          component.origin = head.at;
          component.orient = head.orient;
          patch.addedComponents.push_back(component);
          const Macro& decap = tech.macros[size_t(master->second)];
          auto addShape = [&](const PinShape& shape) {
            auto [layer, inserted] = added.try_emplace(shape.layer);
            if (inserted) layer->second.build(design.dieArea);
            layer->second.add(transform(shape.rect, decap.width, decap.height, head.at, head.orient));
          };
          for (const MacroPin& pin : decap.pins)
            for (const PinShape& shape : pin.shapes) addShape(shape);
          for (const PinShape& shape : decap.obstructions) addShape(shape);
        }

        // FILL
        FillContext context;
        context.index = &index;
        context.added = &added;
        for (size_t r = first; r < end; ++r) {
          const ChangeRecord& change = changes.records[r];
          if (change.kind != ChangeKind::Fill) continue;
          if (changes.version < 3 && routingLayer(tech, change.layer))
            judgeFill(r, context, patch);
          else
            lateFill.push_back(r);
        }
      }
    } else if (!lateFill.empty()) {
      ShapeIndex index;
      index.build(tech, design);
      std::map<int, LayerShapes> none;
      FillContext context;
      context.index = &index;
      context.added = &none;
      for (size_t r : lateFill) judgeFill(r, context, patch);
    }

    // Each run is written and read back, so that the next one is judged on the layout it leaves
    std::string path = last ? output : output + ".run" + std::to_string(run + 1);
    writePatchedDef(design, tech, patch, path);
    if (current != layout) std::filesystem::remove(current);
    current = path;
    if (!last) {
      design = Design();
      readDef(current, tech, design);
    }
  }

  // REPLAYED RECORDS
  result.replayed.design = design.name;
  result.replayed.units = units;
  std::set<std::string> used;
  for (size_t r = 0; r < changes.records.size(); ++r)
    if (replayed[r]) {
      result.replayed.records.push_back(*replayed[r]);
      if (replayed[r]->kind == ChangeKind::Via) used.insert(replayed[r]->newVia);
    }
  for (const std::string& name : used) {
    auto found = tech.viaByName.find(name);
    if (found == tech.viaByName.end() || tech.vias[size_t(found->second)].isDefault) continue;
    ChangeViaDef record;
    record.name = name;
    for (const ViaShape& shape : tech.vias[size_t(found->second)].shapes)
      record.shapes.push_back({tech.layers[size_t(shape.layer)].name, shape.rect});
    result.replayed.viaDefs.push_back(record);
  }
  return result;
}

}  // namespace lihir
