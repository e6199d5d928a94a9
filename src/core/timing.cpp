#include "core/timing.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>

#include "core/text.h"

namespace lihir {

const NetTiming* TimingExport::net(const std::string& name) const {
  auto found = netByName.find(name);
  return found == netByName.end() ? nullptr : &nets[size_t(found->second)];
}

TimingExport readTiming(const std::string& path) {
  TextReader reader(path);
  reader.expectHeader("timing", 1);
  TimingExport timing;

  while (reader.next()) {
    std::vector<std::string> fields = reader.tabFields();
    const std::string& record = fields[0];
    if (record == "corner") {
      if (fields.size() != 5) reader.fail("corner takes 4 fields, found " + std::to_string(fields.size() - 1));
      if (fields[1] != "slow" && fields[1] != "fast") reader.fail("corner must be slow or fast, found '" + fields[1] + "'");
      if (fields[3] != "derate") reader.fail("expected 'derate' in corner record");
      for (const TimingCorner& corner : timing.corners)
        if (corner.name == fields[1]) reader.fail("corner " + fields[1] + " given twice");
      double derate = reader.number(fields[4], "derate");
      if (!(derate >= 0 && derate < 1)) reader.fail("derate out of range");
      timing.corners.push_back({fields[1], fields[2], derate});
    } else if (record == "net") {
      if (fields.size() != 7) reader.fail("net takes 6 fields, found " + std::to_string(fields.size() - 1));
      NetTiming net;
      net.name = fields[1];
      net.setupSlack = reader.number(fields[2], "setup slack");
      net.holdSlack = reader.number(fields[3], "hold slack");
      net.load = reader.number(fields[4], "load");
      net.driverResistance = reader.number(fields[5], "driver resistance");
      if (net.load < 0 || net.driverResistance < 0) reader.fail("negative load or driver resistance");
      if (fields[6] != "-") {
        for (const std::string& flag : splitOn(fields[6], ',')) {
          if (flag == "clock") {
            net.clock = true;
          } else if (flag == "dont_touch") {
            net.dontTouch = true;
          } else if (flag == "supply") {
            net.supply = true;
          } else if (flag == "io") {
            net.io = true;
          } else {
            reader.fail("unknown net flag '" + flag + "'");
          }
        }
      }
      if (timing.netByName.count(net.name)) reader.fail("net " + net.name + " given twice");
      timing.netByName[net.name] = int(timing.nets.size());
      timing.nets.push_back(net);
    } else if (record == "pin") {
      if (fields.size() != 5) reader.fail("pin takes 4 fields, found " + std::to_string(fields.size() - 1));
      PinTiming pin;
      pin.pin = fields[1];
      pin.net = fields[2];
      if (pin.pin.find('/') == std::string::npos) reader.fail("pin '" + pin.pin + "' is not instance/pin");
      pin.setupSlack = reader.number(fields[3], "setup slack");
      pin.holdSlack = reader.number(fields[4], "hold slack");
      timing.pinsByNet[pin.net].push_back(int(timing.pins.size()));
      timing.pins.push_back(pin);
    } else {
      reader.fail("unknown record '" + record + "'");
    }
  }

  bool slow = false, fast = false;
  for (const TimingCorner& corner : timing.corners) {
    slow = slow || corner.name == "slow";
    fast = fast || corner.name == "fast";
  }
  if (!slow || !fast) throw InputError(path + ": the export must give both the slow and the fast corner");
  return timing;
}

PathList readPaths(const std::string& path) {
  TextReader reader(path);
  int version = reader.expectHeader("paths", 1, 2);
  PathList list;
  bool setup = false, hold = false;

  while (reader.next()) {
    std::vector<std::string> fields = reader.tabFields();
    const std::string& record = fields[0];
    if (record == "reserve") {
      if (fields.size() != 3) reader.fail("reserve takes 2 fields, found " + std::to_string(fields.size() - 1));
      if (fields[1] != "setup" && fields[1] != "hold") reader.fail("reserve must be setup or hold, found '" + fields[1] + "'");
      double value = reader.number(fields[2], "reserve");
      if (!(value >= 0) || std::isinf(value)) reader.fail("reserve must be a finite figure of 0 or more");
      bool& seen = fields[1] == "setup" ? setup : hold;
      if (seen) reader.fail("the " + fields[1] + " reserve is given twice");
      seen = true;
      (fields[1] == "setup" ? list.setupReserve : list.holdReserve) = value;
    } else if (record == "path") {
      // a hold path may list early stages alone from version 2 on
      if (fields.size() < (version >= 2 ? 5u : 7u) || fields.size() % 2 == 0)
        reader.fail("path takes side, group, endpoint, slack and pairs of net and delay");
      TimingPath entry;
      if (fields[1] != "setup" && fields[1] != "hold") reader.fail("path side must be setup or hold, found '" + fields[1] + "'");
      entry.hold = fields[1] == "hold";
      entry.group = fields[2];
      entry.endpoint = fields[3];
      entry.slack = reader.number(fields[4], "path slack");
      if (std::isinf(entry.slack)) reader.fail("a path slack must be finite");
      for (size_t i = 5; i + 1 < fields.size(); i += 2) {
        double delay = reader.number(fields[i + 1], "stage delay");
        // OpenSTA reports arrivals to four digits, so a stage without delay may read up to a picosecond below zero
        if (!(delay > -2e-3) || std::isinf(delay)) reader.fail("stage delay of " + fields[i] + " out of range");
        entry.stages.push_back({fields[i], std::max(0.0, delay)});
      }
      list.paths.push_back(std::move(entry));
    } else if (record == "early" && version >= 2) {
      if (fields.size() < 6 || fields.size() % 2 != 0) reader.fail("early takes side, group, endpoint and pairs of net and delay");
      if (list.paths.empty() || fields[1] != "hold" || !list.paths.back().hold || list.paths.back().group != fields[2] ||
          list.paths.back().endpoint != fields[3] || !list.paths.back().early.empty())
        reader.fail("an early record must follow the hold path of its endpoint");
      TimingPath& entry = list.paths.back();
      for (size_t i = 4; i + 1 < fields.size(); i += 2) {
        double delay = reader.number(fields[i + 1], "stage delay");
        if (!(delay > -2e-3) || std::isinf(delay)) reader.fail("stage delay of " + fields[i] + " out of range");
        entry.early.push_back({fields[i], std::max(0.0, delay)});
      }
    } else {
      reader.fail("unknown record '" + record + "'");
    }
  }
  if (!setup || !hold) throw InputError(path + ": the path list must give the setup and the hold reserve");
  return list;
}

std::map<std::string, double> pathShares(const PathList& paths, bool hold,
                                         const std::function<bool(const std::string&)>& parting) {
  std::map<std::string, double> shares;
  double reserve = hold ? paths.holdReserve : paths.setupReserve;
  for (const TimingPath& path : paths.paths) {
    if (path.hold != hold) continue;
    size_t first = !path.stages.empty() && parting && parting(path.stages[0].first) ? 1 : 0;
    double total = 0;
    for (size_t i = first; i < path.stages.size(); ++i) total += path.stages[i].second;
    if (total <= 0) continue;
    double spare = 1000.0 * std::max(0.0, path.slack - reserve);
    for (size_t i = first; i < path.stages.size(); ++i) {
      const auto& [net, delay] = path.stages[i];
      double share = spare * delay / total;
      auto found = shares.find(net);
      if (found == shares.end())
        shares.emplace(net, share);
      else
        found->second = std::min(found->second, share);
    }
  }
  return shares;
}

std::map<std::string, double> readCharges(const std::vector<std::string>& paths) {
  std::map<std::string, double> charges;
  for (const std::string& path : paths) {
    TextReader reader(path);
    reader.expectHeader("charges", 1);
    while (reader.next()) {
      std::vector<std::string> fields = reader.tabFields();
      if (fields[0] != "charge") reader.fail("unknown record '" + fields[0] + "'");
      if (fields.size() != 3) reader.fail("charge takes a net and its delay in ps");
      double delay = reader.number(fields[2], "charged delay");
      if (!(delay >= 0) || std::isinf(delay)) reader.fail("a charge must be a finite delay of 0 or more");
      charges[fields[1]] += delay;
    }
  }
  return charges;
}

void writeCharges(const std::string& path, const std::string& planner, const std::map<std::string, double>& charges) {
  std::ofstream out(path);
  if (!out) throw InputError(path + ": cannot write");
  out << "#lihir charges 1\n# written by lihir-engine " << planner << "\n";
  char text[32];
  for (const auto& [net, delay] : charges) {
    if (delay <= 0) continue;
    std::snprintf(text, sizeof text, "%.4f", delay);
    out << "charge\t" << net << "\t" << text << "\n";
  }
  if (!out) throw InputError(path + ": write failed");
}

}  // namespace lihir
