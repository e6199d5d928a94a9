#include "core/changes.h"

#include <algorithm>
#include <cctype>
#include <cstdio>
#include <filesystem>
#include <fstream>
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
  }
  return "via";
}

// READER

ChangeList readChanges(const std::string& path) {
  TextReader reader(path);
  int version = reader.expectHeader("changes", 1, 2);
  ChangeList changes;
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
    ChangeRecord change;
    change.line = reader.number();
    Coord units = changes.units;
    if (record == "diode") {
      fields(10);
      change.kind = ChangeKind::Diode;
      change.net = f[1];
      change.signature = f[2];
      change.gateInstance = f[3];
      change.gatePin = f[4];
      change.diodeCell = f[5];
      change.diodeInstance = f[6];
      change.at = {parseMicrons(reader, f[7], units), parseMicrons(reader, f[8], units)};
      change.orient = parseOrientField(reader, f[9]);
      if (f[10] != "-") change.replacedFillers = splitOn(f[10], ',');
      requireName(reader, change.gateInstance, "gate instance");
      requireName(reader, change.diodeInstance, "diode instance");
    } else if (record == "jump") {
      fields(7);
      change.kind = ChangeKind::Jump;
      change.net = f[1];
      change.signature = f[2];
      change.gateInstance = f[3];
      change.gatePin = f[4];
      change.fromLayer = f[5];
      change.toLayer = f[6];
      change.guides = parseRects(reader, f[7], units);
      requireName(reader, change.gateInstance, "gate instance");
    } else if (record == "via") {
      fields(7);
      change.kind = ChangeKind::Via;
      change.net = f[1];
      change.signature = f[2];
      change.cutLayer = f[3];
      change.at = {parseMicrons(reader, f[4], units), parseMicrons(reader, f[5], units)};
      change.oldVia = f[6];
      change.newVia = f[7];
      requireName(reader, change.oldVia, "old via");
      requireName(reader, change.newVia, "new via");
    } else if (record == "decap") {
      fields(7);
      change.kind = ChangeKind::Decap;
      change.fillerInstance = f[1];
      change.fillerCell = f[2];
      change.decapCell = f[3];
      change.decapInstance = f[4];
      change.at = {parseMicrons(reader, f[5], units), parseMicrons(reader, f[6], units)};
      change.orient = parseOrientField(reader, f[7]);
      requireName(reader, change.fillerInstance, "filler instance");
      requireName(reader, change.decapInstance, "decap instance");
    } else if (record == "fill") {
      fields(5);
      change.kind = ChangeKind::Fill;
      change.layer = f[1];
      change.window = parseRect(reader, f[2], units);
      change.digest = f[3];
      long long count = reader.integer(f[4], "shape count");
      change.shapes = parseRects(reader, f[5], units);
      if (count != (long long)change.shapes.size())
        reader.fail("shape count " + f[4] + " differs from the " + std::to_string(change.shapes.size()) + " shapes given");
      requireName(reader, change.layer, "layer");
    } else if (record == "wiring" && version >= 2) {
      fields(4);
      change.kind = ChangeKind::Wiring;
      change.net = f[1];
      change.signature = f[2];
      change.pins = f[3];
      change.routing = f[4];
      requireName(reader, change.pins, "pin digest");
      if (change.routing.compare(0, 2, "+ ") != 0) reader.fail("wiring of " + change.net + " does not start with '+ '");
    } else {
      reader.fail("unknown record '" + record + "'");
    }
    if (change.kind == ChangeKind::Diode || change.kind == ChangeKind::Jump || change.kind == ChangeKind::Via ||
        change.kind == ChangeKind::Wiring) {
      requireName(reader, change.net, "net");
      requireName(reader, change.signature, "signature");
    }
    changes.records.push_back(std::move(change));
  }
  if (!haveDesign || !haveUnits) throw InputError(path + ": missing the design or units line");
  return changes;
}

// WRITER

void writeChanges(const ChangeList& changes, const std::string& path) {
  std::string out = "#lihir changes 2\ndesign\t" + changes.design + "\nunits\t" + std::to_string(changes.units) + "\n";
  Coord units = changes.units;
  for (const ChangeViaDef& via : changes.viaDefs) {
    std::string shapes;
    for (const auto& [layer, rect] : via.shapes)
      shapes += (shapes.empty() ? "" : ";") + layer + "," + rectText(rect, units);
    out += "viadef\t" + via.name + "\t" + shapes + "\n";
  }
  for (const ChangeRecord& change : changes.records) {
    std::vector<std::string> f{changeKindName(change.kind)};
    switch (change.kind) {
      case ChangeKind::Diode: {
        std::string fillers;
        for (const std::string& filler : change.replacedFillers) fillers += (fillers.empty() ? "" : ",") + filler;
        f.insert(f.end(), {change.net, change.signature, change.gateInstance, change.gatePin, change.diodeCell,
                           change.diodeInstance, formatMicrons(change.at.x, units), formatMicrons(change.at.y, units),
                           orientName(change.orient), orNone(fillers)});
        break;
      }
      case ChangeKind::Jump:
        f.insert(f.end(), {change.net, change.signature, change.gateInstance, change.gatePin, change.fromLayer,
                           change.toLayer, rectsText(change.guides, units)});
        break;
      case ChangeKind::Via:
        f.insert(f.end(), {change.net, change.signature, change.cutLayer, formatMicrons(change.at.x, units),
                           formatMicrons(change.at.y, units), change.oldVia, change.newVia});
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
    }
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

  // Jumped nets in the order of their first jump, and the swaps on them to undo
  std::vector<const ChangeRecord*> jumps;
  std::set<std::string> jumped;
  std::map<std::string, std::vector<ViaSwap>> undo;
  for (const ChangeRecord& record : changes.records) {
    if (record.kind == ChangeKind::Jump && jumped.insert(record.net).second) jumps.push_back(&record);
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

  static const char* const flowPrefixes[] = {"clkbuf_",  "clkload",  "rebuffer", "split",     "wire",
                                             "max_length", "ANTENNA", "hold",     "input",     "output",
                                             "fanout",   "place",    "load_slew", "delaybuf", "lihir_",
                                             "FILLER_",  "TAP_",     "PHY_",     "tie"};
  for (const char* prefix : flowPrefixes)
    if (leaf.compare(0, std::char_traits<char>::length(prefix), prefix) == 0) return true;
  return false;
}

NetSignatures computeSignatures(const Technology& tech, const Design& design) {
  NetSignatures result;
  result.byNet.resize(design.nets.size());

  // Antenna diodes are no logic, and leaving them out keeps a net's signature when a diode is added or moved.
  std::vector<char> counted(design.components.size());
  for (size_t c = 0; c < design.components.size(); ++c)
    counted[c] = tech.macros[size_t(design.components[c].macro)].macroClass != "CORE ANTENNACELL";

  // Signal nets on each pin of each component
  std::vector<std::vector<std::pair<std::string, int>>> pinNets(design.components.size());
  for (size_t n = 0; n < design.nets.size(); ++n) {
    const Net& net = design.nets[n];
    if (net.special || net.isSupply()) continue;
    for (const NetPin& pin : net.pins)
      if (pin.component >= 0 && counted[size_t(pin.component)]) pinNets[size_t(pin.component)].push_back({pin.pin, int(n)});
  }

  std::vector<char> generated(design.components.size());
  for (size_t c = 0; c < design.components.size(); ++c) generated[c] = isGeneratedInstanceName(design.components[c].name);

  auto role = [&](int component, const std::string& pin) {
    const Macro& master = tech.macros[size_t(design.components[size_t(component)].macro)];
    int index = master.pinIndex(pin);
    std::string direction = index < 0 ? "" : master.pins[size_t(index)].direction;
    return direction == "OUTPUT" ? "out" : direction == "INPUT" ? "in" : "io";
  };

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

  for (size_t n = 0; n < design.nets.size(); ++n) {
    const Net& net = design.nets[n];
    if (net.special || net.isSupply()) continue;
    std::vector<std::string> terms;
    for (const NetPin& pin : net.pins) {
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
    result.byNet[n] = fnv1aHex(text);
    result.netsBySignature.insert({result.byNet[n], int(n)});
  }
  return result;
}

std::string fillDigest(const Technology& tech, const ShapeIndex& index, int layer, const Rect& window) {
  std::set<int> ids;
  index.grid.query(layer, window, [&](int id) { ids.insert(id); });
  std::vector<Rect> rects;
  for (int id : ids) {
    const ShapeRef& shape = index.shapes[size_t(id)];
    if (shape.kind == ShapeKind::Fill || shape.layer != layer || !shape.rect.touches(window)) continue;
    rects.push_back(shape.rect);
  }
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
    lines.push_back(component.name + "\t" + std::to_string(box.xlo) + "\t" + std::to_string(box.ylo) + "\t" +
                    std::to_string(box.xhi) + "\t" + std::to_string(box.yhi) + "\n");
  }
  std::sort(lines.begin(), lines.end());
  std::string text;
  for (const std::string& line : lines) text += line;
  return fnv1aHex(text);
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

int pinOnNet(const Design& design, const Net& net, const std::string& instance, const std::string& pin) {
  for (const NetPin& netPin : net.pins)
    if (netPin.component >= 0 && netPin.pin == pin && design.components[size_t(netPin.component)].name == instance)
      return netPin.component;
  return -1;
}

Rect pinBox(const Technology& tech, const Component& component, const std::string& pin) {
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

void drop(ReplayEntry& entry, const std::string& reason) {
  entry.outcome = ReplayOutcome::Dropped;
  entry.reason = reason;
}

// The spacing that two shapes of different nets on one layer must keep
Coord requiredSpace(const Layer& layer, const Rect& a, const Rect& b) {
  if (layer.type == LayerType::Cut) return layer.cutSpacing > 0 ? layer.cutSpacing : layer.minSpacing;
  Coord space = layer.minSpacing;
  if (!layer.spacingTable.spacing.empty()) {
    Coord width = std::max(std::min(a.width(), a.height()), std::min(b.width(), b.height()));
    space = std::max(space, layer.spacingTable.lookup(width, parallelRun(a, b)));
  }
  return space;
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
      if (gap >= requiredSpace(layer, shape.rect, other.rect)) return;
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

int matchNet(const ChangeRecord& change, const Design& design, const NetSignatures& signatures, std::string& reason) {
  auto range = signatures.netsBySignature.equal_range(change.signature);
  std::vector<int> candidates;
  for (auto it = range.first; it != range.second; ++it) candidates.push_back(it->second);
  if (candidates.empty()) {
    reason = "signature matches no net";
    return -1;
  }
  if (candidates.size() == 1) return candidates[0];
  for (int candidate : candidates)
    if (design.nets[size_t(candidate)].name == change.net) return candidate;
  reason = "signature matches " + std::to_string(candidates.size()) + " nets and none is " + change.net;
  return -1;
}

void resignChanges(ChangeList& changes, const Technology& tech, const Design& source) {
  NetSignatures signatures = computeSignatures(tech, source);
  for (ChangeRecord& change : changes.records) {
    if (change.net.empty()) continue;
    int net = source.net(change.net);
    if (net >= 0 && !signatures.byNet[size_t(net)].empty()) change.signature = signatures.byNet[size_t(net)];
  }
}

std::vector<ReplayMatch> matchChanges(const ChangeList& changes, const Technology& tech, const Design& design,
                                      const NetSignatures& signatures) {
  if (changes.units != design.dbuPerMicron)
    throw InputError("change list units " + std::to_string(changes.units) + " differ from the design's " +
                     std::to_string(design.dbuPerMicron));

  std::vector<ReplayMatch> matches;
  std::unique_ptr<ShapeIndex> index;
  auto dropped = [](const std::string& reason) { return ReplayMatch{ReplayOutcome::Dropped, "", reason}; };

  for (const ChangeRecord& change : changes.records) {
    // DECAP AND FILL
    if (change.kind == ChangeKind::Decap) {
      int filler = design.component(change.fillerInstance);
      if (filler < 0) {
        matches.push_back(dropped("filler " + change.fillerInstance + " is gone"));
        continue;
      }
      const Component& component = design.components[size_t(filler)];
      auto decap = tech.macroByName.find(change.decapCell);
      Rect box = decap == tech.macroByName.end()
                     ? Rect{}
                     : Rect{change.at.x, change.at.y, change.at.x + tech.macros[size_t(decap->second)].width,
                            change.at.y + tech.macros[size_t(decap->second)].height};
      if (tech.macros[size_t(component.macro)].name != change.fillerCell || !box.contains(component.bounds(tech))) {
        matches.push_back(dropped("filler " + change.fillerInstance + " changed cell or place"));
        continue;
      }
      if (design.component(change.decapInstance) >= 0) {
        matches.push_back(dropped("instance " + change.decapInstance + " exists"));
        continue;
      }
      matches.push_back({ReplayOutcome::Applied, "", ""});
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
        digest = cellDigest(tech, design, change.window);
      }
      if (digest != change.digest) {
        matches.push_back(dropped("window digest changed, window to be planned again"));
        continue;
      }
      matches.push_back({ReplayOutcome::Applied, "", ""});
      continue;
    }

    // NET BY SIGNATURE
    std::string reason;
    int net = matchNet(change, design, signatures, reason);
    if (net < 0) {
      matches.push_back(dropped(reason));
      continue;
    }
    const Net& target = design.nets[size_t(net)];
    ReplayMatch match{ReplayOutcome::Applied, target.name, ""};
    if (target.name != change.net) {
      match.outcome = ReplayOutcome::Adapted;
      match.reason = "net renamed from " + change.net;
    }

    // ANCHORS ON THE NET
    if ((change.kind == ChangeKind::Diode || change.kind == ChangeKind::Jump) &&
        pinOnNet(design, target, change.gateInstance, change.gatePin) < 0) {
      matches.push_back(dropped("gate pin " + change.gateInstance + "/" + change.gatePin + " is not on net " +
                                target.name));
      continue;
    }
    if (change.kind == ChangeKind::Diode && design.component(change.diodeInstance) >= 0) {
      matches.push_back(dropped("instance " + change.diodeInstance + " exists"));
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
        matches.push_back(dropped("via " + change.oldVia + " or " + change.newVia + " is not in the technology"));
        continue;
      }
      int single = 0, swapped = 0;
      for (const ViaInstance& via : target.vias) {
        if (!(via.at == change.at)) continue;
        if (via.via == oldVia->second) ++single;
        if (newVia != tech.viaByName.end() && via.via == newVia->second) ++swapped;
      }
      if (single != 1) {
        matches.push_back(dropped(swapped ? "via already swapped"
                                          : "no single " + change.oldVia + " at the recorded place on " + target.name));
        continue;
      }
    }
    matches.push_back(match);
  }
  return matches;
}

// REPORT

void writeReplayReport(const ReplayReport& report, const std::string& path) {
  std::string out = "#lihir replay 1\ndesign\t" + report.design + "\n";
  size_t counts[4] = {0, 0, 0, 0};
  for (const ReplayEntry& entry : report.entries) {
    ++counts[int(entry.outcome)];
    std::string reason = entry.reason.empty() ? "-" : entry.reason;
    std::replace(reason.begin(), reason.end(), '\t', ' ');
    out += "entry\t" + std::to_string(entry.line) + "\t" + changeKindName(entry.kind) + "\t" +
           replayOutcomeName(entry.outcome) + "\t" + (entry.object.empty() ? "-" : entry.object) + "\t" + reason + "\n";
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
  reader.expectHeader("replay", 1);
  ReplayReport report;
  bool summary = false;
  while (reader.next()) {
    std::vector<std::string> f = reader.tabFields();
    if (summary) reader.fail("record after the summary");
    if (f[0] == "design" && f.size() == 2) {
      report.design = f[1];
    } else if (f[0] == "entry" && f.size() == 6) {
      ReplayEntry entry;
      entry.line = int(reader.integer(f[1], "line"));
      const char* kinds[] = {"diode", "jump", "via", "decap", "fill", "wiring"};
      const ChangeKind values[] = {ChangeKind::Diode, ChangeKind::Jump, ChangeKind::Via, ChangeKind::Decap,
                                   ChangeKind::Fill, ChangeKind::Wiring};
      bool known = false;
      for (int k = 0; k < 6; ++k)
        if (f[2] == kinds[k]) entry.kind = values[k], known = true;
      if (!known) reader.fail("unknown kind '" + f[2] + "'");
      const char* outcomes[] = {"applied", "adapted", "dropped", "pending"};
      known = false;
      for (int o = 0; o < 4; ++o)
        if (f[3] == outcomes[o]) entry.outcome = ReplayOutcome(o), known = true;
      if (!known) reader.fail("unknown outcome '" + f[3] + "'");
      entry.object = f[4];
      entry.reason = f[5] == "-" ? "" : f[5];
      report.entries.push_back(entry);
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
    std::string reason;
    int net = matchNet(change, design, signatures, reason);
    if (net < 0) {
      drop(entry, reason);
      result.report.entries.push_back(entry);
      continue;
    }
    const Net& target = design.nets[size_t(net)];
    entry.object = target.name;
    auto kept = checks.protectedNets.find(target.name);
    if (kept != checks.protectedNets.end()) {
      drop(entry, kept->second);
      result.report.entries.push_back(entry);
      continue;
    }
    std::vector<std::string> notes;
    if (target.name != change.net) notes.push_back("net renamed from " + change.net);
    int gate = pinOnNet(design, target, change.gateInstance, change.gatePin);
    if (gate < 0) {
      drop(entry, "gate pin " + change.gateInstance + "/" + change.gatePin + " is not on net " + target.name);
      result.report.entries.push_back(entry);
      continue;
    }

    // A diode given to a block input stands while its net has none, since our own check sees no violation there.
    bool blockInput = tech.macros[size_t(design.components[size_t(gate)].macro)].isBlock();
    if (blockInput) {
      for (const NetPin& pin : target.pins)
        if (pin.component >= 0 &&
            tech.macros[size_t(design.components[size_t(pin.component)].macro)].macroClass == "CORE ANTENNACELL")
          reason = "the net has a diode already";
    } else if (checks.gateClear) {
      reason = checks.gateClear(design, net, gate, change.gatePin);
    }
    if (!reason.empty()) {
      drop(entry, reason);
      result.report.entries.push_back(entry);
      continue;
    }

    ChangeRecord replayed = change;
    replayed.net = target.name;
    replayed.signature = signatures.byNet[size_t(net)];

    // DIODE PLACE
    if (change.kind == ChangeKind::Diode) {
      auto master = tech.macroByName.find(change.diodeCell);
      if (master == tech.macroByName.end() || signalPin(tech.macros[size_t(master->second)]).empty()) {
        drop(entry, "diode cell " + change.diodeCell + " is not in the LEF or has no signal pin");
        result.report.entries.push_back(entry);
        continue;
      }
      if (design.component(change.diodeInstance) >= 0 || names.count(change.diodeInstance)) {
        drop(entry, "instance " + change.diodeInstance + " exists");
        result.report.entries.push_back(entry);
        continue;
      }
      const Macro& diode = tech.macros[size_t(master->second)];
      DiodePlace place;
      if (!sites.fits(diode, change.at, change.orient, place)) {
        Rect pin = pinBox(tech, design.components[size_t(gate)], change.gatePin);
        Point centre{(pin.xlo + pin.xhi) / 2, (pin.ylo + pin.yhi) / 2};
        Coord reach = tech.toDbu(checks.diodeReachMicrons);
        Rect area{centre.x - reach, centre.y - reach, centre.x + reach, centre.y + reach};
        if (!sites.nearest(diode, area, change.at, place)) {
          drop(entry, "no free site within " + formatMicrons(reach, units) + " um of " + change.gateInstance + "/" +
                          change.gatePin);
          result.report.entries.push_back(entry);
          continue;
        }
        notes.push_back("moved from " + pointText(change.at, units) + " to " + pointText(place.origin, units));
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
    } else {
      auto from = tech.layerByName.find(change.fromLayer), to = tech.layerByName.find(change.toLayer);
      if (from == tech.layerByName.end() || to == tech.layerByName.end()) {
        drop(entry, "layer " + change.fromLayer + " or " + change.toLayer + " is not in the technology");
        result.report.entries.push_back(entry);
        continue;
      }
      hops[net].push_back(&change);
    }

    entry.outcome = notes.empty() ? ReplayOutcome::Applied : ReplayOutcome::Adapted;
    for (const std::string& note : notes) entry.reason += (entry.reason.empty() ? "" : "; ") + note;
    result.report.entries.push_back(entry);
    standing[result.report.entries.size() - 1] = replayed;
  }

  // RECORDED WIRING
  // A jumped net whose pins lie where they lay takes the wiring that the finished layout gave it, while that wiring
  // keeps its space to the other nets and to the wiring taken before it. Any other jumped net is routed again on its
  // guides. The present wiring of every jumped net is left out of the spacing check, because it is replaced.
  std::unique_ptr<ShapeIndex> index;
  std::unique_ptr<Technology> known;  // with the vias that the list carries and the layout lacks
  std::vector<std::pair<int, FillShape>> taken;  // net and shape of the wiring taken so far
  std::set<int> considered, jumped;
  for (const auto& [net, records] : hops) jumped.insert(net);
  for (size_t r : wirings) {
    const ChangeRecord& change = changes.records[r];
    ReplayEntry& entry = result.report.entries[r];
    std::string reason;
    int net = matchNet(change, design, signatures, reason);
    if (net < 0) {
      drop(entry, reason);
      continue;
    }
    const Net& target = design.nets[size_t(net)];
    entry.object = target.name;
    auto kept = checks.protectedNets.find(target.name);
    if (kept != checks.protectedNets.end()) {
      drop(entry, kept->second);
      continue;
    }
    if (!hops.count(net)) {
      drop(entry, "no jump of " + target.name + " is replayed");
      continue;
    }
    if (!considered.insert(net).second) {
      drop(entry, "a second wiring record of " + target.name);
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
    std::string renamed = target.name == change.net ? "" : "net renamed from " + change.net;
    entry.outcome = misfit.empty() && renamed.empty() ? ReplayOutcome::Applied : ReplayOutcome::Adapted;
    if (!misfit.empty()) {
      entry.reason = "routed again on its guides, " + misfit + (renamed.empty() ? "" : "; " + renamed);
      continue;
    }
    entry.reason = renamed;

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
  bool near(const Rect& rect, Coord space) const {
    bool found = false;
    grid.query(0, rect.bloated(space + 1), [&](int id) { found = found || distance(rects[size_t(id)], rect) < space; });
    return found;
  }
  bool overlaps(const Rect& rect) const {
    bool found = false;
    grid.query(0, rect, [&](int id) { found = found || rects[size_t(id)].overlaps(rect); });
    return found;
  }
};

}  // namespace

WireReplay replayWires(const ChangeList& changes, Technology& tech, const std::string& layout,
                       const ReplayChecks& checks, const CellReplay& cells, const std::string& output) {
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

  // RUNS OF ONE KIND
  std::vector<std::pair<size_t, size_t>> runs;
  for (size_t r = 0; r < changes.records.size(); ++r) {
    ChangeKind kind = changes.records[r].kind;
    if (cellStage(kind)) continue;
    bool vias = kind == ChangeKind::Via;
    if (!runs.empty() && (changes.records[runs.back().second - 1].kind == ChangeKind::Via) == vias &&
        runs.back().second == r)
      runs.back().second = r + 1;
    else
      runs.push_back({r, r + 1});
  }

  std::string current = layout;
  for (size_t run = 0; run <= runs.size(); ++run) {
    bool last = run == runs.size();
    Patch patch;
    if (!last) {
      auto [first, end] = runs[run];

      if (changes.records[first].kind == ChangeKind::Via) {
        // VIAS
        std::vector<size_t> candidates;
        std::vector<ViaSwap> swaps;
        for (size_t r = first; r < end; ++r) {
          const ChangeRecord& change = changes.records[r];
          ReplayEntry& entry = result.report.entries[r];
          std::string reason;
          int net = matchNet(change, design, signatures, reason);
          if (net < 0) {
            drop(entry, reason);
            continue;
          }
          const Net& target = design.nets[size_t(net)];
          entry.object = target.name;
          auto kept = checks.protectedNets.find(target.name);
          if (kept != checks.protectedNets.end()) {
            drop(entry, kept->second);
            continue;
          }
          auto oldVia = tech.viaByName.find(change.oldVia);
          if (oldVia == tech.viaByName.end()) {
            drop(entry, "via " + change.oldVia + " is not in the technology");
            continue;
          }
          if (!tech.viaByName.count(change.newVia) && !carried.count(change.newVia)) {
            drop(entry, "via " + change.newVia + " is neither in the technology nor in a viadef record");
            continue;
          }
          int single = 0, swapped = 0;
          for (const ViaInstance& via : target.vias) {
            if (!(via.at == change.at)) continue;
            if (via.via == oldVia->second) ++single;
            if (tech.vias[size_t(via.via)].name == change.newVia) ++swapped;
          }
          if (single != 1) {
            drop(entry, swapped ? "the via is double already"
                                : "no single " + change.oldVia + " at " + pointText(change.at, units) + " on " +
                                      target.name);
            continue;
          }
          candidates.push_back(r);
          swaps.push_back({target.name, change.at, change.oldVia, change.newVia});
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
            drop(entry, "geometry no longer legal: " + blockers[s]);
            continue;
          }
          const ChangeRecord& change = changes.records[r];
          if (unwritten.erase(swaps[s].newVia)) needed.push_back(tech.vias[size_t(tech.via(swaps[s].newVia))]);
          patch.viaSwaps.push_back(swaps[s]);
          entry.outcome = entry.object == change.net ? ReplayOutcome::Applied : ReplayOutcome::Adapted;
          if (entry.object != change.net) entry.reason = "net renamed from " + change.net;
          ChangeRecord record = change;
          record.net = entry.object;
          record.signature = signatures.byNet[size_t(design.net(entry.object))];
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
          std::string reason;
          auto master = tech.macroByName.find(head.decapCell);
          if (master == tech.macroByName.end()) reason = "decap cell " + head.decapCell + " is not in the LEF";
          else if (design.component(name) >= 0) reason = "instance " + name + " exists";
          Coord covered = 0;
          Rect box;
          if (reason.empty()) {
            const Macro& decap = tech.macros[size_t(master->second)];
            box = {head.at.x, head.at.y, head.at.x + decap.width, head.at.y + decap.height};
            for (size_t r : records) {
              const ChangeRecord& change = changes.records[r];
              int filler = design.component(change.fillerInstance);
              if (filler < 0) {
                reason = "filler " + change.fillerInstance + " is gone";
                break;
              }
              const Component& component = design.components[size_t(filler)];
              Rect bounds = component.bounds(tech);
              if (tech.macros[size_t(component.macro)].name != change.fillerCell || !box.contains(bounds) ||
                  !(change.at == head.at) || change.orient != head.orient) {
                reason = "filler " + change.fillerInstance + " changed cell or place";
                break;
              }
              covered += bounds.width();
            }
            if (reason.empty() && covered != box.width()) reason = "the fillers no longer cover the decap's place";
          }
          for (size_t r : records) {
            ReplayEntry& entry = result.report.entries[r];
            entry.object = name;
            if (!reason.empty()) {
              drop(entry, reason);
              continue;
            }
            entry.outcome = ReplayOutcome::Applied;
            replayed[r] = changes.records[r];
            patch.removedComponents.push_back(changes.records[r].fillerInstance);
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
        std::map<std::string, LayerShapes> placed;  // fill of this replay and of the layout, by layer
        auto fillOf = [&](const std::string& layerName) -> LayerShapes& {
          auto [layer, inserted] = placed.try_emplace(layerName);
          if (inserted) {
            layer->second.build(design.dieArea);
            auto found = tech.layerByName.find(layerName);
            if (found != tech.layerByName.end())
              for (const FillShape& fill : design.fills)
                if (fill.layer == found->second) layer->second.add(fill.rect);
          }
          return layer->second;
        };
        LayerShapes cellBoxes;
        for (size_t r = first; r < end; ++r) {
          const ChangeRecord& change = changes.records[r];
          if (change.kind != ChangeKind::Fill) continue;
          ReplayEntry& entry = result.report.entries[r];
          entry.object = windowText(change.layer, change.window, units);
          auto spacing = checks.fillSpacing.find(change.layer);
          if (spacing == checks.fillSpacing.end()) {
            drop(entry, "layer " + change.layer + " has no fill rule");
            continue;
          }
          auto [fillSpace, space] = spacing->second;
          bool metal = routingLayer(tech, change.layer);
          int layer = metal ? tech.layerByName.at(change.layer) : -1;
          std::string digest = metal ? fillDigest(tech, index, layer, change.window)
                                     : cellDigest(tech, design, change.window);

          // Each shape keeps its space to the layout and to the fill placed before it
          LayerShapes& fills = fillOf(change.layer);
          Rect inner = design.dieArea.bloated(-space);
          std::vector<Rect> kept;
          for (const Rect& shape : change.shapes) {
            bool legal = inner.contains(shape) && !fills.near(shape, fillSpace);
            if (legal && metal) {
              index.grid.query(layer, shape.bloated(space + 1), [&](int id) {
                const ShapeRef& other = index.shapes[size_t(id)];
                if (other.kind != ShapeKind::Fill && other.layer == layer && distance(other.rect, shape) < space)
                  legal = false;
              });
              auto decapMetal = added.find(layer);
              if (decapMetal != added.end() && decapMetal->second.near(shape, space)) legal = false;
            } else if (legal) {
              // Below the metals a shape stays off every cell, whose own layers the DEF does not show
              if (cellBoxes.rects.empty()) {
                cellBoxes.build(design.dieArea);
                for (const Component& component : design.components)
                  if (component.status != PlacementStatus::Unplaced) cellBoxes.add(component.bounds(tech));
              }
              legal = !cellBoxes.overlaps(shape);
            }
            if (!legal) continue;
            kept.push_back(shape);
            fills.add(shape);
          }

          bool changed = digest != change.digest;
          std::string count = std::to_string(kept.size()) + " of " + std::to_string(change.shapes.size());
          if (kept.empty()) {
            drop(entry, std::string(changed ? "window changed and " : "") + "none of its " +
                            std::to_string(change.shapes.size()) + " shapes keeps its space");
            continue;
          }
          if (!changed && kept.size() == change.shapes.size()) {
            entry.outcome = ReplayOutcome::Applied;
          } else {
            entry.outcome = ReplayOutcome::Adapted;
            entry.reason = changed ? "window changed, planned again: " + count + " shapes keep their space"
                                   : count + " shapes keep their space";
          }
          ChangeRecord record = change;
          record.digest = digest;
          record.shapes = kept;
          replayed[r] = record;
          if (metal)
            for (const Rect& shape : kept) patch.addedFills.push_back({layer, shape});
        }
      }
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
