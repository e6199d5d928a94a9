#include <fstream>
#include <set>
#include <sstream>

#include "core/lexer.h"

namespace lihir {

namespace {

struct Edit {
  size_t offset = 0;
  size_t length = 0;
  std::string text;
};

std::string applyEdits(const std::string& text, std::vector<Edit> edits) {
  std::sort(edits.begin(), edits.end(), [](const Edit& a, const Edit& b) { return a.offset < b.offset; });
  std::string result;
  result.reserve(text.size() + 64 * edits.size());
  size_t position = 0;
  for (const Edit& edit : edits) {
    if (edit.offset < position) throw InputError("overlapping edits in one DEF statement");
    result.append(text, position, edit.offset - position);
    result += edit.text;
    position = edit.offset + edit.length;
  }
  result.append(text, position, std::string::npos);
  return result;
}

std::vector<Token> tokensOf(const std::string& text, const std::string& what) {
  Lexer lexer(text, what);
  std::vector<Token> tokens;
  Token token;
  while (lexer.next(token)) tokens.push_back(token);
  return tokens;
}

bool isRoutingOption(std::string_view text) {
  return text == "ROUTED" || text == "FIXED" || text == "COVER" || text == "NOSHIELD";
}

// Finds the via token 'oldVia' placed at 'at' in a net's routing; throws unless it occurs exactly once
size_t findViaToken(const Technology& tech, const std::vector<Token>& tokens, const ViaSwap& swap,
                    const std::string& netName) {
  std::vector<size_t> found;
  bool inRouting = false;
  bool havePoint = false;
  Point point;
  size_t i = 0;
  auto integer = [&](const Token& token, Coord previous) -> Coord {
    if (token.text == "*") return previous;
    long long value = 0;
    auto result = std::from_chars(token.text.data(), token.text.data() + token.text.size(), value);
    if (result.ec != std::errc() || result.ptr != token.text.data() + token.text.size())
      throw InputError("net " + netName + ": bad coordinate '" + std::string(token.text) + "'");
    return Coord(value);
  };

  while (i < tokens.size()) {
    std::string_view text = tokens[i].text;
    if (text == "+") {
      inRouting = i + 1 < tokens.size() && isRoutingOption(tokens[i + 1].text);
      havePoint = false;
      i += inRouting ? 3 : 2;  // option keyword, and the layer of a routing option
      continue;
    }
    if (!inRouting || text == ";") {
      ++i;
      continue;
    }
    if (text == "NEW") {
      havePoint = false;
      i += 2;
    } else if (text == "(") {
      if (i + 3 >= tokens.size()) throw InputError("net " + netName + ": incomplete point");
      point.x = integer(tokens[i + 1], point.x);
      point.y = integer(tokens[i + 2], point.y);
      havePoint = true;
      i += tokens[i + 3].text == ")" ? 4 : 5;
    } else if (text == "RECT") {
      i += 7;
    } else if (text == "VIRTUAL") {
      if (i + 3 >= tokens.size()) throw InputError("net " + netName + ": incomplete VIRTUAL point");
      point.x = integer(tokens[i + 2], point.x);
      point.y = integer(tokens[i + 3], point.y);
      i += 5;
    } else if (text == "MASK" || text == "STYLE" || text == "TAPERRULE") {
      i += 2;
    } else {
      if (havePoint && text == swap.oldVia && point == swap.at && tech.viaByName.count(std::string(text)))
        found.push_back(i);
      ++i;
    }
  }
  if (found.size() != 1)
    throw InputError("via swap on net " + netName + ": " + swap.oldVia + " at (" + std::to_string(swap.at.x) + " " +
                     std::to_string(swap.at.y) + ") found " + std::to_string(found.size()) + " times");
  return found.front();
}

// Offset just after the last ( instance pin ) connection of a net statement
size_t connectionsEnd(const std::vector<Token>& tokens) {
  size_t i = 2;
  size_t end = tokens.size() > 1 ? tokens[1].offset + tokens[1].text.size() : 0;
  while (i < tokens.size() && tokens[i].text == "(") {
    size_t close = i + 1;
    while (close < tokens.size() && tokens[close].text != ")") ++close;
    if (close >= tokens.size()) break;
    end = tokens[close].offset + 1;
    i = close + 1;
  }
  return end;
}

std::string leadingPrefix(const std::string& text, const std::vector<Token>& tokens) {
  return tokens.empty() ? text : text.substr(0, tokens.front().offset);
}

std::string fillSection(const Technology& tech, const std::vector<FillShape>& fills, const std::string& indent) {
  std::vector<FillShape> sorted = fills;
  std::sort(sorted.begin(), sorted.end(), [](const FillShape& a, const FillShape& b) {
    if (a.layer != b.layer) return a.layer < b.layer;
    if (a.rect.xlo != b.rect.xlo) return a.rect.xlo < b.rect.xlo;
    if (a.rect.ylo != b.rect.ylo) return a.rect.ylo < b.rect.ylo;
    if (a.rect.xhi != b.rect.xhi) return a.rect.xhi < b.rect.xhi;
    return a.rect.yhi < b.rect.yhi;
  });
  std::ostringstream out;
  for (size_t i = 0; i < sorted.size();) {
    int layer = sorted[i].layer;
    if (layer < 0 || layer >= int(tech.layers.size())) throw InputError("fill on an unknown layer index");
    out << indent << "- LAYER " << tech.layers[size_t(layer)].name;
    for (; i < sorted.size() && sorted[i].layer == layer; ++i) {
      const Rect& r = sorted[i].rect;
      if (r.empty()) throw InputError("empty fill rectangle on " + tech.layers[size_t(layer)].name);
      out << "\n" << indent << "    RECT ( " << r.xlo << " " << r.ylo << " ) ( " << r.xhi << " " << r.yhi << " )";
    }
    out << " ;\n";
  }
  return out.str();
}

size_t fillStatementCount(const std::vector<FillShape>& fills) {
  std::set<int> layers;
  for (const FillShape& fill : fills) layers.insert(fill.layer);
  return layers.size();
}

// Replaces the count of a section header such as "COMPONENTS 1908 ;"
std::string withCount(const std::string& header, size_t count) {
  std::vector<Token> tokens = tokensOf(header, "section header");
  if (tokens.size() < 3) throw InputError("malformed section header '" + header + "'");
  return applyEdits(header, {{tokens[1].offset, tokens[1].text.size(), std::to_string(count)}});
}

long long countOf(const std::string& header) {
  std::vector<Token> tokens = tokensOf(header, "section header");
  if (tokens.size() < 3) throw InputError("malformed section header '" + header + "'");
  return std::stoll(std::string(tokens[1].text));
}

std::string firstWord(const std::string& text) {
  std::vector<Token> tokens = tokensOf(text, "statement");
  return tokens.empty() ? std::string() : std::string(tokens.front().text);
}

}  // namespace

std::string swapVias(const Technology& tech, const std::string& text, const std::vector<ViaSwap>& swaps,
                     const std::string& net) {
  std::vector<Token> tokens = tokensOf(text, "net " + net);
  std::vector<Edit> edits;
  std::set<size_t> used;
  for (const ViaSwap& swap : swaps) {
    size_t index = findViaToken(tech, tokens, swap, net);
    if (!used.insert(index).second) throw InputError("two via swaps on one via of net " + net);
    edits.push_back({tokens[index].offset, tokens[index].text.size(), swap.newVia});
  }
  return applyEdits(text, edits);
}

void writePatchedDef(const Design& design, const Technology& tech, const Patch& patch, const std::string& path) {
  // COMPONENTS
  std::set<size_t> removedStatements;
  for (const std::string& name : patch.removedComponents) {
    int index = design.component(name);
    if (index < 0) throw InputError("patch removes unknown component " + name);
    if (!removedStatements.insert(design.components[size_t(index)].statement).second)
      throw InputError("patch removes component " + name + " twice");
  }
  std::vector<NewComponent> added = patch.addedComponents;
  std::sort(added.begin(), added.end(), [](const NewComponent& a, const NewComponent& b) { return a.name < b.name; });
  std::set<std::string> removedNames(patch.removedComponents.begin(), patch.removedComponents.end());
  for (size_t i = 0; i < added.size(); ++i) {
    if (i > 0 && added[i].name == added[i - 1].name) throw InputError("patch adds component " + added[i].name + " twice");
    if (design.component(added[i].name) >= 0 && !removedNames.count(added[i].name))
      throw InputError("patch adds component " + added[i].name + ", which exists");
    tech.macro(added[i].macro);
  }

  // NET EDITS BY STATEMENT
  std::map<size_t, int> netOfStatement;
  for (size_t n = 0; n < design.nets.size(); ++n) netOfStatement[design.nets[n].statement] = int(n);
  std::map<int, std::vector<const ViaSwap*>> swapsByNet;
  for (const ViaSwap& swap : patch.viaSwaps) {
    int net = design.net(swap.net);
    if (net < 0 || design.nets[size_t(net)].special) throw InputError("via swap on unknown net " + swap.net);
    if (patch.replacedNets.count(swap.net)) throw InputError("net " + swap.net + " is both replaced and via-swapped");
    tech.via(swap.newVia);
    swapsByNet[net].push_back(&swap);
  }
  std::map<int, std::vector<std::pair<std::string, std::string>>> connectionsByNet;
  for (const NewComponent& component : added) {
    for (const auto& [pin, netName] : component.connections) {
      int net = design.net(netName);
      if (net < 0) throw InputError("new component " + component.name + " connects to unknown net " + netName);
      const Macro& master = tech.macros[size_t(tech.macro(component.macro))];
      if (master.pinIndex(pin) < 0) throw InputError("macro " + component.macro + " has no pin " + pin);
      connectionsByNet[net].push_back({component.name, pin});
    }
  }
  std::map<int, const std::string*> replacementByNet;
  for (const auto& [name, text] : patch.replacedNets) {
    int net = design.net(name);
    if (net < 0 || design.nets[size_t(net)].special) throw InputError("patch replaces unknown net " + name);
    replacementByNet[net] = &text;
  }

  // VIAS
  std::string viaText;
  for (const ViaDef& via : patch.addedVias) {
    viaText += "    - " + via.name;
    for (const ViaShape& shape : via.shapes)
      viaText += "\n      + RECT " + tech.layers[size_t(shape.layer)].name + " ( " + std::to_string(shape.rect.xlo) +
                 " " + std::to_string(shape.rect.ylo) + " ) ( " + std::to_string(shape.rect.xhi) + " " +
                 std::to_string(shape.rect.yhi) + " )";
    viaText += " ;\n";
  }
  bool haveVias = false;
  for (const Statement& statement : design.statements)
    if (statement.section == "VIAS") haveVias = true;
  static const std::set<std::string> afterVias{"STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                                               "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
                                               "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"};

  bool editFills = !patch.addedFills.empty() || patch.dropExistingFills;
  bool haveFills = false;
  for (const Statement& statement : design.statements)
    if (statement.section == "FILLS") haveFills = true;

  // OUTPUT
  std::string out;
  size_t total = 0;
  for (const Statement& statement : design.statements) total += statement.text.size();
  out.reserve(total + total / 8);

  for (size_t s = 0; s < design.statements.size(); ++s) {
    const Statement& statement = design.statements[s];
    const std::string& section = statement.section;

    if (!viaText.empty() && section == "VIAS") {
      std::string word = firstWord(statement.text);
      if (word == "VIAS") {
        out += withCount(statement.text, size_t(countOf(statement.text)) + patch.addedVias.size());
        continue;
      }
      if (word == "END") out += viaText;
    }
    if (!viaText.empty() && !haveVias && afterVias.count(section)) {
      out += "VIAS " + std::to_string(patch.addedVias.size()) + " ;\n" + viaText + "END VIAS\n";
      haveVias = true;
    }

    if (section == "COMPONENTS") {
      std::string word = firstWord(statement.text);
      if (word == "COMPONENTS") {
        long long count = countOf(statement.text) - (long long)removedStatements.size() + (long long)added.size();
        out += withCount(statement.text, size_t(count));
        continue;
      }
      if (word == "END") {
        for (const NewComponent& component : added)
          out += "    - " + component.name + " " + component.macro + " + PLACED ( " + std::to_string(component.origin.x) +
                 " " + std::to_string(component.origin.y) + " ) " + orientName(component.orient) + " ;\n";
        out += statement.text;
        continue;
      }
      if (removedStatements.count(s)) continue;
      out += statement.text;
      continue;
    }

    if (section == "FILLS" && editFills) {
      std::string word = firstWord(statement.text);
      if (word == "FILLS") {
        long long count = patch.dropExistingFills ? 0 : countOf(statement.text);
        out += withCount(statement.text, size_t(count + (long long)fillStatementCount(patch.addedFills)));
        continue;
      }
      if (word == "END") {
        out += fillSection(tech, patch.addedFills, "    ");
        out += statement.text;
        continue;
      }
      if (!patch.dropExistingFills) out += statement.text;
      continue;
    }

    if (editFills && !haveFills && !patch.addedFills.empty()) {
      std::string word = firstWord(statement.text);
      if (word == "SPECIALNETS" || word == "NETS" || (word == "END" && section.empty())) {
        out += "FILLS " + std::to_string(fillStatementCount(patch.addedFills)) + " ;\n";
        out += fillSection(tech, patch.addedFills, "    ");
        out += "END FILLS\n";
        haveFills = true;
      }
    }

    auto netFound = netOfStatement.find(s);
    if (netFound == netOfStatement.end()) {
      out += statement.text;
      continue;
    }
    int net = netFound->second;
    const Net& target = design.nets[size_t(net)];
    auto replacement = replacementByNet.find(net);
    auto swaps = swapsByNet.find(net);
    auto connections = connectionsByNet.find(net);
    if (replacement == replacementByNet.end() && swaps == swapsByNet.end() && connections == connectionsByNet.end()) {
      out += statement.text;
      continue;
    }

    std::vector<Token> original = tokensOf(statement.text, "net " + target.name);
    std::string text = statement.text;
    if (replacement != replacementByNet.end()) {
      std::vector<Token> given = tokensOf(*replacement->second, "replacement of net " + target.name);
      if (given.size() < 3 || given[0].text != "-" || given[1].text != target.name || given.back().text != ";")
        throw InputError("replacement of net " + target.name + " is not a '- " + target.name + " ... ;' statement");
      text = leadingPrefix(statement.text, original) +
             replacement->second->substr(given.front().offset, given.back().offset + 1 - given.front().offset) + "\n";
    }

    std::vector<Token> tokens = tokensOf(text, "net " + target.name);
    std::vector<Edit> edits;
    if (swaps != swapsByNet.end()) {
      std::set<size_t> used;
      for (const ViaSwap* swap : swaps->second) {
        size_t index = findViaToken(tech, tokens, *swap, target.name);
        if (!used.insert(index).second) throw InputError("two via swaps on one via of net " + target.name);
        edits.push_back({tokens[index].offset, tokens[index].text.size(), swap->newVia});
      }
    }
    if (connections != connectionsByNet.end()) {
      std::string inserted;
      for (const auto& [instance, pin] : connections->second) {
        bool present = false;
        for (const NetPin& existing : target.pins)
          if (existing.component >= 0 && design.components[size_t(existing.component)].name == instance &&
              existing.pin == pin)
            present = true;
        // A supply pin reached by ( * pin ) needs no entry of its own
        for (size_t t = 2; t + 3 < tokens.size() && tokens[t].text == "("; t += 4)
          if (tokens[t + 1].text == "*" && tokens[t + 2].text == pin) present = true;
        if (!present) inserted += " ( " + instance + " " + pin + " )";
      }
      if (!inserted.empty()) edits.push_back({connectionsEnd(tokens), 0, inserted});
    }
    out += applyEdits(text, edits);
  }

  // The file is written only once the whole patch has applied
  std::ofstream stream(path, std::ios::binary);
  if (!stream) throw InputError(path + ": cannot open for writing");
  stream.write(out.data(), std::streamsize(out.size()));
  if (!stream) throw InputError(path + ": write failed");
}

}  // namespace lihir
